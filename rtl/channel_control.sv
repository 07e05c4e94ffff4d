module channel_control (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        burst_valid,
  output logic        burst_ready,
  input  logic [31:0] burst_data,
  input  logic        burst_header,
  input  logic        burst_abort,

  output logic        load_write,
  output logic        load_buffer,
  output logic [7:0]  load_address,
  output logic [31:0] load_data,

  output logic [15:0] header_tag [2],
  output logic [7:0]  header_length_m1 [2],
  output logic        header_modulation [2],
  output logic [7:0]  header_train_pos [2],
  output logic [31:0] header_core [2],

  output logic        estimator_start,
  output logic        estimator_buffer,
  input  logic        estimator_done,

  output logic        trellis_load,
  output logic        trellis_start,
  output logic        trellis_buffer,
  output logic        trellis_odd,
  input  logic        trellis_busy,
  input  logic        trellis_done,

  output logic        traceback_start,
  output logic        traceback_buffer,
  output logic        traceback_odd,
  input  logic        traceback_preparing,
  input  logic        traceback_done,
  input  logic        measurement_idle,

  output logic        output_start,
  output logic        output_buffer,
  input  logic        output_done,

  output logic        status_free,
  output logic        status_busy
);

  typedef enum logic [3:0] {
    FREE,
    LOAD,
    LOADED,
    ESTIMATE,
    READY,
    TRELLIS,
    DECODED,
    TRACE,
    SOFT,
    OUTPUT
  } buffer_state_t;

  buffer_state_t state [2];
  buffer_state_t state_next [2];
  logic          odd [2];

  logic          load_pointer;
  logic          load_pointer_next;
  logic [1:0]    header_count;
  logic [1:0]    header_count_next;
  logic [7:0]    symbol_index;
  logic [7:0]    symbol_index_next;

  logic          accept;
  logic          loading;
  logic          take_header;
  logic          take_position;
  logic          take_core;
  logic          take_symbol;
  logic          last_symbol;
  logic          abort_load;

  logic          estimate_go;
  logic          trellis_go;
  logic          traceback_go;
  logic          output_go;
  logic          parity;

  // loader decode
  assign accept = burst_valid & burst_ready;
  assign loading = (state[load_pointer] == LOAD);
  assign abort_load = accept & burst_abort & loading;
  assign take_header = accept & ~burst_abort & ~loading;
  assign take_position = accept & ~burst_abort & loading & (header_count == 2'd1);
  assign take_core = accept & ~burst_abort & loading & (header_count == 2'd2);
  assign take_symbol = accept & ~burst_abort & loading & (header_count == 2'd3);
  assign last_symbol = take_symbol & (symbol_index == header_length_m1[load_pointer]);

  // stage starts on the buffer that each pointer names, because bursts pass every stage in load order
  assign traceback_go = (state[traceback_buffer] == DECODED) & measurement_idle;
  assign output_go = (state[output_buffer] == SOFT);

  // the estimator holds one result, so it waits while a burst is ready and not yet in the trellis
  assign estimate_go = (state[estimator_buffer] == LOADED) & (state[~estimator_buffer] != READY);

  // the next trellis replaces the taps and the survivor words of the burst before it, so it waits
  // until that burst's traceback has started and prepared its own copy of the taps
  assign trellis_go = (state[trellis_buffer] == READY) & (state[~trellis_buffer] != DECODED) & ~trellis_busy
                    & ~traceback_start & ~traceback_preparing;

  always_comb begin
    state_next = state;
    load_pointer_next = load_pointer;
    header_count_next = header_count;
    symbol_index_next = symbol_index;

    if (take_header) begin
      state_next[load_pointer] = LOAD;
      header_count_next = 2'd1;
      symbol_index_next = 8'd0;
    end
    if (take_position || take_core)
      header_count_next = header_count + 2'd1;
    if (take_symbol)
      symbol_index_next = symbol_index + 8'd1;
    if (last_symbol) begin
      state_next[load_pointer] = LOADED;
      load_pointer_next = ~load_pointer;
      header_count_next = 2'd0;
    end
    if (abort_load) begin
      state_next[load_pointer] = FREE;
      header_count_next = 2'd0;
    end

    if (estimate_go)
      state_next[estimator_buffer] = ESTIMATE;
    if (estimator_done)
      state_next[estimator_buffer] = READY;

    if (trellis_go)
      state_next[trellis_buffer] = TRELLIS;
    if (trellis_done)
      state_next[trellis_buffer] = DECODED;

    if (traceback_go)
      state_next[traceback_buffer] = TRACE;
    if (traceback_done)
      state_next[traceback_buffer] = SOFT;

    if (output_go)
      state_next[output_buffer] = OUTPUT;
    if (output_done)
      state_next[output_buffer] = FREE;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      load_pointer <= 1'b0;
      header_count <= 2'd0;
      symbol_index <= 8'd0;
      estimator_buffer <= 1'b0;
      trellis_buffer <= 1'b0;
      traceback_buffer <= 1'b0;
      output_buffer <= 1'b0;
      estimator_start <= 1'b0;
      trellis_start <= 1'b0;
      traceback_start <= 1'b0;
      output_start <= 1'b0;
      parity <= 1'b0;
      odd[0] <= 1'b0;
      odd[1] <= 1'b0;
      burst_ready <= 1'b0;
      status_free <= 1'b0;
      status_busy <= 1'b0;
      load_write <= 1'b0;
    end else begin
      state <= state_next;
      load_pointer <= load_pointer_next;
      header_count <= header_count_next;
      symbol_index <= symbol_index_next;

      estimator_start <= estimate_go;
      trellis_start <= trellis_go;
      traceback_start <= traceback_go;
      output_start <= output_go;

      if (estimator_done)
        estimator_buffer <= ~estimator_buffer;
      if (trellis_done)
        trellis_buffer <= ~trellis_buffer;
      if (traceback_done)
        traceback_buffer <= ~traceback_buffer;
      if (output_done)
        output_buffer <= ~output_buffer;

      // survivor addressing alternates with every burst that enters the trellis
      if (trellis_go) begin
        parity <= ~parity;
        odd[trellis_buffer] <= parity;
      end

      burst_ready <= (state_next[load_pointer_next] == FREE) | (state_next[load_pointer_next] == LOAD);
      status_free <= (state_next[load_pointer_next] == FREE);
      status_busy <= (state_next[0] != FREE) | (state_next[1] != FREE) | ~measurement_idle;

      load_write <= take_symbol;
    end
  end

  // header and symbol capture
  always_ff @(posedge clk_core) begin
    if (take_header) begin
      header_tag[load_pointer] <= burst_data[15:0];
      header_length_m1[load_pointer] <= burst_data[23:16];
      header_modulation[load_pointer] <= burst_data[24];
    end
    if (take_position)
      header_train_pos[load_pointer] <= burst_data[7:0];
    if (take_core)
      header_core[load_pointer] <= burst_data;
    if (take_symbol) begin
      load_buffer <= load_pointer;
      load_address <= symbol_index;
      load_data <= burst_data;
    end
  end

  assign trellis_load = trellis_go;
  assign trellis_odd = odd[trellis_buffer];
  assign traceback_odd = odd[traceback_buffer];

  // burst port protocol
  always_ff @(posedge clk_core) begin
    if (rst_core_n && accept) begin
      assert (burst_abort || burst_header == (take_header || take_position || take_core))
        else $error("burst_header does not match the word position in the burst");
      assert (!burst_abort || loading)
        else $error("abort transfer with no burst loading");
    end
  end

  // every stage works only on a buffer that it owns
  always_ff @(posedge clk_core) begin
    if (rst_core_n) begin
      assert (!(load_write && state[load_buffer] != LOAD && state[load_buffer] != LOADED))
        else $error("loader wrote a buffer owned by another stage");
      assert (!(estimator_done && state[estimator_buffer] != ESTIMATE))
        else $error("estimator finished on a buffer it does not own");
      assert (!(trellis_done && state[trellis_buffer] != TRELLIS))
        else $error("trellis finished on a buffer it does not own");
      assert (!(traceback_done && state[traceback_buffer] != TRACE))
        else $error("traceback finished on a buffer it does not own");
      assert (!(output_done && state[output_buffer] != OUTPUT))
        else $error("output finished on a buffer it does not own");
    end
  end

endmodule
