module trellis
  import brx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        modulation,
  input  logic [7:0]  length_m1,
  input  logic        odd_burst,
  input  cplx16_t     tap0,
  input  cplx16_t     tap1,
  input  cplx16_t     tap2,
  output logic        busy,
  output logic        done,
  output logic [3:0]  best_state,
  output logic        symbol_read,
  output logic [7:0]  symbol_address,
  input  cplx16_t     symbol_data,
  output logic        survivor_write,
  output logic [7:0]  survivor_address,
  output logic [31:0] survivor_data
);

  localparam int CYCLES = (16 + ACS_UNITS - 1) / ACS_UNITS;

  // A slot's tag runs from its symbol request to its operand fetch: symbol read 2, difference 1,
  // squared distance 1, branch metric differences 1. Its add-compare-select follows a cycle later.
  localparam int DEPTH = 5;

  // predecessor of candidate x of a state
  function automatic int predecessor(input logic gmsk, input int state, input int x);
    if (gmsk && x < 2)
      return 2 * (state % 8) + x;
    return 4 * (state % 4) + x;
  endfunction

  // states that candidate x of unit a reads in a cycle, none in the first step
  function automatic logic [15:0] pick_mask(input logic [2:0] cycle, input logic gmsk, input logic first,
                                            input int a, input int x);
    logic [15:0] mask;
    mask = '0;
    for (int c = 0; c < CYCLES; c++)
      if (cycle == 3'(c) && !first) begin
        if (gmsk)
          mask[predecessor(1'b1, ACS_UNITS * c + a, x)] = 1'b1;
        else
          mask[predecessor(1'b0, ACS_UNITS * c + a, x)] = 1'b1;
      end
    return mask;
  endfunction

  // pick bits: old bank, new bank, result registers
  localparam int PICK_BANK = ACS_UNITS * 4 * 16;
  localparam int PICK_BITS = 2 * PICK_BANK + ACS_UNITS * 4 * ACS_UNITS;

  typedef logic [PICK_BITS-1:0][31:0] pick_table_t;

  // decode of pick bit k over every cycle, modulation and first-step flag
  function automatic logic [31:0] pick_decode(input int k);
    logic [31:0] decode;
    decode = '0;
    for (int key = 0; key < 32; key++) begin
      logic [2:0]  cycle;
      logic [15:0] mask;
      int          a;
      int          x;
      int          s;
      cycle = 3'(key / 4);
      if (k < 2 * PICK_BANK) begin
        a = (k % PICK_BANK) / 64;
        x = (k % 64) / 16;
        s = k % 16;
        mask = pick_mask(cycle, 1'(key / 2), 1'(key), a, x);
        if (k < PICK_BANK)
          decode[key] = mask[s] && cycle >= 3'd2;
        else
          decode[key] = mask[s] && cycle < 3'd2 && s / ACS_UNITS < CYCLES - 1;
      end else begin
        a = (k - 2 * PICK_BANK) / (4 * ACS_UNITS);
        x = (k - 2 * PICK_BANK) / ACS_UNITS % 4;
        s = (CYCLES - 1) * ACS_UNITS + (k - 2 * PICK_BANK) % ACS_UNITS;
        mask = pick_mask(cycle, 1'(key / 2), 1'(key), a, x);
        if (s < 16)
          decode[key] = mask[s] && cycle == 3'd1;
      end
    end
    return decode;
  endfunction

  function automatic pick_table_t pick_table();
    pick_table_t decodes;
    for (int k = 0; k < PICK_BITS; k++)
      decodes[k] = pick_decode(k);
    return decodes;
  endfunction

  localparam pick_table_t PICK_TABLE = pick_table();

  typedef logic [PICK_BITS-1:0][8:0] pick_index_t;

  // held register of each pick bit, shared by all bits of one decode
  function automatic pick_index_t pick_slots();
    pick_index_t slots;
    int          held;
    held = 0;
    for (int k = 0; k < PICK_BITS; k++) begin
      logic found;
      found = 1'b0;
      for (int j = 0; j < k; j++)
        if (!found && PICK_TABLE[j] == PICK_TABLE[k]) begin
          slots[k] = slots[j];
          found = 1'b1;
        end
      if (!found) begin
        slots[k] = 9'(held);
        held++;
      end
    end
    return slots;
  endfunction

  localparam pick_index_t PICK_SLOTS = pick_slots();

  function automatic int pick_count();
    int count;
    count = 0;
    for (int k = 0; k < PICK_BITS; k++)
      if (int'(PICK_SLOTS[k]) == count)
        count++;
    return count;
  endfunction

  localparam int PICK_HELD = pick_count();

  // first pick bit of each held register
  function automatic pick_index_t pick_firsts();
    pick_index_t firsts;
    firsts = '0;
    for (int k = PICK_BITS - 1; k >= 0; k--)
      firsts[PICK_SLOTS[k]] = 9'(k);
    return firsts;
  endfunction

  localparam pick_index_t PICK_FIRSTS = pick_firsts();

  logic                             gmsk_mode;
  logic                             fetch_valid;
  logic [7:0]                       fetch_step;
  logic [2:0]                       fetch_cycle;
  logic [DEPTH:1]                   tag_valid;
  logic [DEPTH:1][2:0]              tag_cycle;
  logic [DEPTH:1]                   tag_first;
  cplx16_t                          received;
  cplx16_t [BRANCH_UNITS-1:0]       expected;
  logic [BRANCH_UNITS-1:0][9:0]     unit_metric;

  logic [ACS_UNITS-1:0][3:0][15:0]        candidate_states;
  logic [ACS_UNITS-1:0][3:0][15:0]        pick_old;
  logic [ACS_UNITS-1:0][3:0][15:0]        pick_new;
  logic [ACS_UNITS-1:0][3:0][ACS_UNITS-1:0] pick_result;
  logic [ACS_UNITS-1:0][3:0][15:0]        pick_old_next;
  logic [ACS_UNITS-1:0][3:0][15:0]        pick_new_next;
  logic [ACS_UNITS-1:0][3:0][ACS_UNITS-1:0] pick_result_next;
  logic [PICK_BITS-1:0]                   pick_next;
  logic [PICK_BITS-1:0]                   pick;
  logic [PICK_HELD-1:0]                   pick_held;
  logic [CYCLES-1:0]                slot;
  logic [CYCLES-1:0]                slot_late;
  logic                             step_end;
  logic                             final_late;
  logic [7:0]                       acs_step;
  logic [ACS_UNITS-1:0][13:0]       result;
  logic [ACS_UNITS-1:0][1:0]        winner_held;
  logic [15:0][13:0]                new_metric;
  logic [15:0][13:0]                old_metric;
  logic [ACS_UNITS-1:0][3:0][13:0]  path_metric;
  logic [ACS_UNITS-1:0][1:0]        winner;
  logic [ACS_UNITS-1:0][13:0]       metric;

  logic                             scanning;
  logic [3:0]                       scan_state;
  logic [13:0]                      scan_metric;
  logic                             scan_better;
  logic [13:0]                      best_metric;

  // fetch: one slot a cycle, CYCLES slots a step, symbol read on the first slot
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      gmsk_mode <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_step <= '0;
      fetch_cycle <= '0;
      symbol_read <= 1'b0;
    end else if (start) begin
      gmsk_mode <= modulation == MOD_GMSK;
      fetch_valid <= 1'b1;
      fetch_step <= '0;
      fetch_cycle <= '0;
      symbol_read <= 1'b1;
    end else if (fetch_valid) begin
      if (fetch_cycle == 3'(CYCLES - 1)) begin
        fetch_valid <= fetch_step != length_m1;
        fetch_step <= fetch_step + 8'd1;
        fetch_cycle <= '0;
        symbol_read <= fetch_step != length_m1;
      end else begin
        fetch_cycle <= fetch_cycle + 3'd1;
        symbol_read <= 1'b0;
      end
    end

  assign symbol_address = fetch_step;

  // slot tags down to the add-compare-select, cleared by a restart
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tag_valid <= '0;
      tag_cycle <= '0;
      tag_first <= '0;
    end else begin
      tag_valid <= start ? '0 : {tag_valid[DEPTH-1:1], fetch_valid};
      tag_cycle <= {tag_cycle[DEPTH-1:1], fetch_cycle};
      tag_first <= {tag_first[DEPTH-1:1], fetch_step == '0};
    end

  always_ff @(posedge clk)
    if (tag_valid[2] && tag_cycle[2] == '0)
      received <= symbol_data;

  // expected values of the slot's hypotheses, two cycles after its tag
  tap_table u_tap_table (
    .clk,
    .rst_n,
    .load(start),
    .modulation,
    .tap0,
    .tap1,
    .tap2,
    .cycle(tag_cycle[1]),
    .expected
  );

  for (genvar j = 0; j < BRANCH_UNITS; j++) begin : g_branch
    branch_metric_unit u_branch (
      .clk,
      .received,
      .expected(expected[j]),
      .metric(unit_metric[j])
    );
  end

  // Operand sources, decided a cycle ahead of the fetch. The fetch for the first cycle of a step
  // runs beside the last add-compare-select of the step before and finds every state it needs
  // in the new bank. The fetch for the second cycle takes the last states of that step from the
  // result registers, since they reach the old bank only at the end of that cycle. Later
  // fetches read the old bank.
  always_comb
    for (int a = 0; a < ACS_UNITS; a++)
      for (int x = 0; x < 4; x++)
        candidate_states[a][x] = pick_mask(tag_cycle[DEPTH-1], gmsk_mode, tag_first[DEPTH-1], a, x);

  always_comb
    for (int a = 0; a < ACS_UNITS; a++)
      for (int x = 0; x < 4; x++) begin
        pick_result_next[a][x] = '0;
        for (int s = 0; s < 16; s++) begin
          pick_old_next[a][x][s] = candidate_states[a][x][s] && tag_cycle[DEPTH-1] >= 3'd2;
          pick_new_next[a][x][s] = candidate_states[a][x][s] && tag_cycle[DEPTH-1] < 3'd2 && s / ACS_UNITS < CYCLES - 1;
          if (s / ACS_UNITS == CYCLES - 1)
            pick_result_next[a][x][s % ACS_UNITS] = candidate_states[a][x][s] && tag_cycle[DEPTH-1] == 3'd1;
        end
      end

  assign pick_next = {pick_result_next, pick_new_next, pick_old_next};

  // Pick bits of one decode share one register. Synthesis would merge such twins under one
  // name, and the formal comparison with the RTL could not pair the others.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pick_held <= '0;
    else
      for (int h = 0; h < PICK_HELD; h++)
        pick_held[h] <= pick_next[PICK_FIRSTS[h]];

  always_comb
    for (int k = 0; k < PICK_BITS; k++)
      pick[k] = pick_held[PICK_SLOTS[k]];

  assign {pick_result, pick_new, pick_old} = pick;

  // operand fetch, a cycle ahead to keep the read mux out of the loop
  always_ff @(posedge clk)
    for (int a = 0; a < ACS_UNITS; a++)
      for (int x = 0; x < 4; x++) begin
        logic [13:0] value;
        value = '0;
        for (int s = 0; s < 16; s++)
          value = value | ({14{pick_old[a][x][s]}} & old_metric[s]) | ({14{pick_new[a][x][s]}} & new_metric[s]);
        for (int r = 0; r < ACS_UNITS; r++)
          value = value | ({14{pick_result[a][x][r]}} & result[r]);
        path_metric[a][x] <= value;
      end

  // slot decode and bank write enables
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot <= '0;
      slot_late <= '0;
      final_late <= 1'b0;
    end else begin
      for (int c = 0; c < CYCLES; c++)
        slot[c] <= !start && tag_valid[DEPTH] && tag_cycle[DEPTH] == 3'(c);
      slot_late <= start ? '0 : slot;
      final_late <= !start && step_end && acs_step == length_m1;
    end

  assign step_end = slot[CYCLES-1];

  for (genvar a = 0; a < ACS_UNITS; a++) begin : g_acs
    acs_unit u_acs (
      .clk,
      .branch_metrics(unit_metric[4*a +: 4]),
      .path_metrics(path_metric[a]),
      .pair_only(gmsk_mode),
      .winner(winner[a]),
      .metric(metric[a])
    );
  end

  // The loop ends in one result register a unit, with no enable and one load. The banks and
  // the survivor word are written from it a cycle later: state s comes from unit s mod
  // ACS_UNITS, and the states of the last cycle go straight into the old bank.
  always_ff @(posedge clk) begin
    result <= metric;
    winner_held <= winner;
    for (int s = 0; s < 16; s++) begin
      if (s / ACS_UNITS < CYCLES - 1 && slot_late[s / ACS_UNITS])
        new_metric[s] <= result[s % ACS_UNITS];
      if (slot_late[CYCLES-1])
        old_metric[s] <= (s / ACS_UNITS == CYCLES - 1) ? result[s % ACS_UNITS] : new_metric[s];
      if (slot_late[s / ACS_UNITS])
        survivor_data[2*s +: 2] <= winner_held[s % ACS_UNITS];
    end
  end

  // step control
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      acs_step <= '0;
      survivor_write <= 1'b0;
      survivor_address <= '0;
    end else if (start) begin
      acs_step <= '0;
      survivor_write <= 1'b0;
    end else begin
      survivor_write <= slot_late[CYCLES-1];
      if (slot_late[CYCLES-1]) begin
        acs_step <= acs_step + 8'd1;
        survivor_address <= odd_burst ? ~acs_step : acs_step;
      end
    end

  // best final state: first minimum in state order
  assign scan_metric = old_metric[scan_state];
  assign scan_better = scan_state == '0 || metric_less(scan_metric, best_metric);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_state <= '0;
      best_state <= '0;
      done <= 1'b0;
      busy <= 1'b0;
    end else if (start) begin
      scanning <= 1'b0;
      done <= 1'b0;
      busy <= 1'b1;
    end else begin
      if (final_late) begin
        scanning <= 1'b1;
        scan_state <= '0;
      end else if (scanning) begin
        scanning <= scan_state != 4'd15;
        scan_state <= scan_state + 4'd1;
      end
      if (scanning && scan_better)
        best_state <= scan_state;
      done <= scanning && scan_state == 4'd15;
      if (done)
        busy <= 1'b0;
    end

  always_ff @(posedge clk)
    if (scanning && scan_better)
      best_metric <= scan_metric;

endmodule
