module traceback import brx_pkg::*; (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        start,
  input  logic        modulation,
  input  logic [7:0]  length_m1,
  input  logic        odd_burst,
  input  logic [3:0]  best_state,
  input  cplx16_t     tap0,
  input  cplx16_t     tap1,
  input  cplx16_t     tap2,

  output logic        survivor_read,
  output logic [7:0]  survivor_address,
  input  logic [31:0] survivor_data,

  output logic        symbol_read,
  output logic [7:0]  symbol_address,
  input  cplx16_t     symbol_data,

  output logic        soft_write,
  output logic [7:0]  soft_address,
  output logic [7:0]  soft_data,

  output logic        decision_valid,
  output logic [7:0]  decision_step,
  output cplx16_t     decision_symbol,
  output logic [1:0]  decision_centre,

  output logic        preparing,
  output logic        done
);

  // evaluation slot 0 is the decided hypothesis, slot s inverts hypothesis bit s-1
  typedef struct packed {
    logic       valid;
    logic [1:0] pair;
    logic       last;
    logic [7:0] step;
    logic [1:0] decided;
  } pair_tag_t;

  logic        gmsk;
  cplx16_t     coefficient [5];
  logic [4:0]  prepare;
  cplx16_t     window [3];

  logic        active;
  logic [7:0]  step;
  logic [1:0]  phase;
  logic [1:0]  request_valid;
  logic [7:0]  request_step [2];

  logic [3:0]  state;
  logic [5:0]  hypothesis;
  logic        centre_high;
  cplx16_t     received;

  logic [2:0]  sum_stage;
  logic [1:0]  sum_cycle;
  logic signed [19:0] terms_i;
  logic signed [19:0] terms_q;
  logic signed [17:0] term_sum_i;
  logic signed [17:0] term_sum_q;
  logic signed [19:0] partial_sum_i;
  logic signed [19:0] partial_sum_q;
  logic signed [19:0] accumulated_i;
  logic signed [19:0] accumulated_q;
  logic signed [19:0] base_i;
  logic signed [19:0] base_q;
  logic [5:0]  base_hypothesis;
  cplx16_t     base_received;
  logic [7:0]  base_step;

  logic        feed_active;
  logic [1:0]  feed_pair;
  pair_tag_t   feed_tag;
  logic [5:0]  lane_hypothesis [2];
  logic [5:0]  stage_hypothesis [2];
  cplx16_t     check_received [2];
  cplx16_t     check_expected [2][2];

  pair_tag_t   tag [4];
  cplx16_t     stage_received;
  cplx16_t     expected [2];
  logic signed [8:0] difference_i [2];
  logic signed [8:0] difference_q [2];
  logic [16:0] energy [2];
  logic [9:0]  metric [2];
  logic [9:0]  metric_decided;
  logic signed [10:0] delta_even;
  logic signed [10:0] delta_odd;
  logic signed [10:0] delta [6];

  logic signed [12:0] partial_first;
  logic signed [12:0] partial_second;
  logic signed [11:0] partial_third;
  logic signed [10:0] partial_fourth;
  logic signed [13:0] total_i;
  logic signed [13:0] total_q;

  always_ff @(posedge clk_core) begin
    if (start)
      gmsk <= (modulation == MOD_GMSK);
  end

  // burst taps, for GMSK the five pulse-shaped coefficients one a cycle. Coefficient i is taken as
  // the index-2 form over taps i-2, i-1 and i, so that no tap is selected inside the function.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      prepare <= 5'd0;
    else
      prepare <= {prepare[3:0], start};
  end

  assign preparing = |prepare;

  always_comb begin
    for (int index = 0; index < 3; index++)
      window[index] = ({32{prepare[2 - index]}} & tap0) | ({32{prepare[3 - index]}} & tap1)
                    | ({32{prepare[4 - index]}} & tap2);
  end

  always_ff @(posedge clk_core) begin
    for (int index = 0; index < 5; index++) begin
      if (prepare[index]) begin
        if (gmsk)
          coefficient[index] <= gmsk_coefficient(window[0], window[1], window[2], 2);
        else
          coefficient[index] <= window[2];
      end
    end
  end

  // survivor and symbol reads, one step every four cycles from the last step down
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active <= 1'b0;
      step <= 8'd0;
      phase <= 2'd0;
      survivor_read <= 1'b0;
      request_valid <= 2'b00;
    end else begin
      survivor_read <= 1'b0;
      request_valid <= {request_valid[0], survivor_read};
      if (start) begin
        active <= 1'b1;
        step <= length_m1;
        phase <= 2'd0;
      end else if (active) begin
        if (phase == 2'd0)
          survivor_read <= 1'b1;
        if (phase == 2'd3) begin
          phase <= 2'd0;
          step <= step - 8'd1;
          if (step == 8'd0)
            active <= 1'b0;
        end else begin
          phase <= phase + 2'd1;
        end
      end
    end
  end

  // the survivor word and the symbol of a step are read together from one strobe
  assign symbol_read = survivor_read;

  always_ff @(posedge clk_core) begin
    if (active && phase == 2'd0) begin
      survivor_address <= odd_burst ? 8'd255 - step : step;
      symbol_address <= step;
    end
    request_step[0] <= symbol_address;
    request_step[1] <= request_step[0];
  end

  // state recursion and decided hypothesis of the step
  always_ff @(posedge clk_core) begin
    if (start)
      state <= best_state;
    else if (request_valid[1]) begin
      logic [1:0] choice;
      choice = survivor_data[2 * state +: 2];
      if (gmsk) begin
        hypothesis <= {1'b0, choice[0], state[0], state[1], state[2], state[3]};
        state <= {state[2:0], choice[0]};
      end else begin
        hypothesis <= {choice, state[1:0], state[3:2]};
        state <= {state[1:0], choice};
      end
      centre_high <= state[1];
      received <= symbol_data;
      decision_step <= request_step[1];
    end
  end

  assign decision_symbol = received;

  // The centre pair is state bits 1 and 1 for GMSK and 1 and 0 for pi/4-QPSK. Its low bit is
  // hypothesis bit 2 in both, so it is taken from there rather than held twice.
  assign decision_centre = {centre_high, hypothesis[2]};

  // decided sum before saturation, two terms a part in each of three cycles. An inverted term is
  // added as its complement plus one.
  assign sum_cycle = decision_valid ? 2'd0 : sum_stage[0] ? 2'd1 : 2'd2;

  always_comb begin
    cplx16_t first;
    cplx16_t second;
    logic    sign_first;
    logic    sign_second_i;
    logic    sign_second_q;
    logic signed [15:0] second_i;
    logic signed [15:0] second_q;
    first = coefficient[3'(sum_cycle)];
    second = '0;
    sign_first = hypothesis[2 * sum_cycle];
    sign_second_i = 1'b0;
    sign_second_q = 1'b0;
    second_i = '0;
    second_q = '0;
    if (gmsk) begin
      first = coefficient[2 * sum_cycle];
      second = (sum_cycle == 2'd2) ? '0 : coefficient[2 * sum_cycle + 1];
      sign_first = hypothesis[2 * sum_cycle];
      sign_second_i = hypothesis[2 * sum_cycle + 1];
      sign_second_q = hypothesis[2 * sum_cycle + 1];
      second_i = second.i;
      second_q = second.q;
    end else begin
      sign_second_i = ~hypothesis[2 * sum_cycle + 1];
      sign_second_q = hypothesis[2 * sum_cycle + 1];
      second_i = first.q;
      second_q = first.i;
    end
    terms_i = (20'(first.i) ^ {20{sign_first}}) + (20'(second_i) ^ {20{sign_second_i}})
            + 20'({1'b0, sign_first} + {1'b0, sign_second_i});
    terms_q = (20'(first.q) ^ {20{sign_first}}) + (20'(second_q) ^ {20{sign_second_q}})
            + 20'({1'b0, sign_first} + {1'b0, sign_second_q});
  end

  assign accumulated_i = (sum_stage[0] ? 20'sd0 : partial_sum_i) + 20'(term_sum_i);
  assign accumulated_q = (sum_stage[0] ? 20'sd0 : partial_sum_q) + 20'(term_sum_q);

  always_ff @(posedge clk_core) begin
    // two 16-bit terms and their carries fit 18 bits
    term_sum_i <= 18'(terms_i);
    term_sum_q <= 18'(terms_q);
    partial_sum_i <= accumulated_i;
    partial_sum_q <= accumulated_q;
    if (sum_stage[2]) begin
      base_i <= accumulated_i;
      base_q <= accumulated_q;
      base_hypothesis <= hypothesis;
      base_received <= received;
      base_step <= decision_step;
    end
  end

  // pairs of hypotheses to the two branch-metric lanes
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      decision_valid <= 1'b0;
      sum_stage <= 3'b000;
      feed_active <= 1'b0;
      feed_pair <= 2'd0;
    end else begin
      decision_valid <= request_valid[1];
      sum_stage <= {sum_stage[1:0], decision_valid};
      if (sum_stage[2]) begin
        feed_active <= 1'b1;
        feed_pair <= 2'd0;
      end else if (feed_active) begin
        feed_pair <= feed_pair + 2'd1;
        if (feed_pair == 2'd3)
          feed_active <= 1'b0;
      end
    end
  end

  always_comb begin
    feed_tag.valid = feed_active;
    feed_tag.pair = feed_pair;
    feed_tag.last = (feed_pair == 2'd3);
    feed_tag.step = base_step;
    feed_tag.decided = gmsk ? {1'b0, base_hypothesis[0]} : base_hypothesis[1:0];
    lane_hypothesis[0] = (feed_pair == 2'd0) ? base_hypothesis
                                             : base_hypothesis ^ (6'd1 << (2 * feed_pair - 2'd1));
    lane_hypothesis[1] = base_hypothesis ^ (6'd1 << (2 * feed_pair));
  end

  // square of a difference (magnitude at most 255) from its symmetric partial products, about half
  // the cells of a general multiplier
  function automatic logic [15:0] square(input logic signed [8:0] value);
    logic [7:0] magnitude;
    logic [15:0] result;
    magnitude = value[8] ? 8'(-value) : value[7:0];
    result = '0;
    for (int i = 0; i < 8; i++) begin
      result = result + (16'(magnitude[i]) << (2 * i));
      for (int j = i + 1; j < 8; j++)
        result = result + (16'(magnitude[i] & magnitude[j]) << (i + j + 1));
    end
    return result;
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    return sat16(40'(value));
  endfunction

  // branch metrics: expected value, difference, energy
  always_ff @(posedge clk_core) begin
    // a lane's expected value is the decided sum less twice the term of its inverted bit
    for (int lane = 0; lane < 2; lane++) begin
      logic [2:0] flip;
      logic       flipped;
      logic [2:0] term;
      logic       swapped;
      logic       old_bit;
      logic signed [15:0] part_i;
      logic signed [15:0] part_q;
      logic       add_i;
      logic       add_q;
      flip = 3'(2 * feed_pair + lane) - 3'd1;
      flipped = (feed_pair != 2'd0) || (lane == 1);
      if (gmsk) begin
        term = flip;
        swapped = 1'b0;
      end else begin
        term = {1'b0, flip[2:1]};
        swapped = flip[0];
      end
      old_bit = base_hypothesis[flip];
      part_i = swapped ? coefficient[term].q : coefficient[term].i;
      part_q = swapped ? coefficient[term].i : coefficient[term].q;
      // the cross term of the real part has the opposite sign
      add_i = old_bit ^ swapped;
      add_q = old_bit;
      if (!flipped) begin
        part_i = '0;
        part_q = '0;
        add_i = 1'b1;
        add_q = 1'b1;
      end
      expected[lane].i <= saturate(base_i + ((20'(part_i) <<< 1) ^ {20{~add_i}}) + {19'd0, ~add_i});
      expected[lane].q <= saturate(base_q + ((20'(part_q) <<< 1) ^ {20{~add_q}}) + {19'd0, ~add_q});
      stage_hypothesis[lane] <= lane_hypothesis[lane];
    end
    stage_received <= base_received;

    for (int lane = 0; lane < 2; lane++) begin
      difference_i[lane] <= bm_difference(stage_received.i, expected[lane].i);
      difference_q[lane] <= bm_difference(stage_received.q, expected[lane].q);
    end

    for (int lane = 0; lane < 2; lane++)
      energy[lane] <= 17'(square(difference_i[lane])) + 17'(square(difference_q[lane]));
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int index = 0; index < 4; index++)
        tag[index] <= '0;
    end else begin
      tag[0] <= feed_tag;
      tag[1] <= tag[0];
      tag[2] <= tag[1];
      tag[3] <= tag[2].last ? tag[2] : '0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      metric[lane] = 10'(energy[lane] >> BM_OUT_SHIFT);
  end

  // metric increase of each inverted bit over the decided hypothesis
  assign delta_even = 11'(metric[1]) - 11'((tag[2].pair == 2'd0) ? metric[0] : metric_decided);
  assign delta_odd = 11'(metric[0]) - 11'(metric_decided);

  always_ff @(posedge clk_core) begin
    if (tag[2].valid) begin
      case (tag[2].pair)
        2'd0: begin
          metric_decided <= metric[0];
          delta[0] <= delta_even;
        end
        2'd1: begin
          delta[1] <= delta_odd;
          delta[2] <= delta_even;
        end
        2'd2: begin
          delta[3] <= delta_odd;
          delta[4] <= delta_even;
        end
        default: begin
          delta[5] <= delta_odd;
        end
      endcase
    end
  end

  // sums over the steps that hold each symbol, complete for the symbol of this step
  assign total_i = 14'(partial_first) + 14'(delta[0]);
  assign total_q = 14'(partial_second) + 14'(delta[1]);

  function automatic logic [3:0] soft_value(input logic signed [13:0] total, input logic decided_bit);
    logic signed [7:0] shifted;
    logic [3:0] magnitude;
    shifted = 8'(total >>> SOFT_SHIFT);
    magnitude = (shifted > 8'sd7) ? 4'd7 : shifted[3:0];
    return decided_bit ? 4'd0 - magnitude : magnitude;
  endfunction

  // Pi/4-QPSK moves the sums by two bits a step, GMSK by one. A sum holds at most four, three, two
  // and one deltas, and each register is as wide as that range, because wider ones only repeat
  // the sign and synthesis merges those bits.
  always_ff @(posedge clk_core) begin
    if (start) begin
      partial_first <= '0;
      partial_second <= '0;
      partial_third <= '0;
      partial_fourth <= '0;
    end else if (tag[3].valid) begin
      if (gmsk) begin
        partial_first <= 13'(partial_second) + 13'(delta[1]);
        partial_second <= 13'(partial_third) + 13'(delta[2]);
        partial_third <= 12'(partial_fourth) + 12'(delta[3]);
        partial_fourth <= delta[4];
      end else begin
        partial_first <= 13'(partial_third) + 13'(delta[2]);
        partial_second <= 13'(partial_fourth) + 13'(delta[3]);
        partial_third <= 12'(delta[4]);
        partial_fourth <= delta[5];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (tag[3].valid) begin
      soft_address <= tag[3].step;
      if (gmsk)
        soft_data <= {4'd0, soft_value(total_i, tag[3].decided[0])};
      else
        soft_data <= {soft_value(total_q, tag[3].decided[1]), soft_value(total_i, tag[3].decided[0])};
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      soft_write <= 1'b0;
      done <= 1'b0;
    end else begin
      soft_write <= tag[3].valid;
      done <= tag[3].valid && (tag[3].step == 8'd0);
    end
  end

  // the shortcut must agree with the package functions on every evaluation
  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst_core_n && tag[0].valid && (tag[0].pair != 2'd3 || (lane == 0 && !gmsk))) begin
        cplx16_t reference;
        if (gmsk)
          reference = expected_gmsk(coefficient[0], coefficient[1], coefficient[2], coefficient[3], coefficient[4],
                                    stage_hypothesis[lane][4:0]);
        else
          reference = expected_qpsk(coefficient[0], coefficient[1], coefficient[2], stage_hypothesis[lane][1:0],
                                    stage_hypothesis[lane][3:2], stage_hypothesis[lane][5:4]);
        assert (expected[lane] == reference)
          else $error("lane %0d expected value %h differs from the package function (%h)", lane, expected[lane], reference);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    check_received[0] <= stage_received;
    check_received[1] <= check_received[0];
    check_expected[0] <= expected;
    check_expected[1] <= check_expected[0];
    for (int lane = 0; lane < 2; lane++)
      if (rst_core_n && tag[2].valid)
        assert (metric[lane] == branch_metric(check_received[1], check_expected[1][lane]))
          else $error("lane %0d branch metric differs from the package function", lane);
  end

  // the decided path has the least total metric, so no sum can be negative
  always_ff @(posedge clk_core) begin
    if (rst_core_n && tag[3].valid) begin
      assert (total_i >= 0)
        else $error("negative soft-value sum %0d at step %0d", total_i, tag[3].step);
      assert (gmsk || total_q >= 0)
        else $error("negative soft-value sum %0d at step %0d", total_q, tag[3].step);
    end
  end

endmodule
