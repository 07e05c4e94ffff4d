module eq_channel (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        burst_valid,
  output logic        burst_ready,
  input  logic [31:0] burst_data,
  input  logic        burst_header,
  input  logic        burst_abort,

  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [63:0] soft_data,
  output logic [15:0] soft_tag,
  output logic        soft_last,

  output logic        meas_valid,
  input  logic        meas_ready,
  output logic [15:0] meas_tag,
  output logic [15:0] meas_timing,
  output logic [15:0] meas_freq,
  output logic [15:0] meas_power,

  output logic        status_free,
  output logic        status_busy,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  import brx_pkg::*;

  logic        load_write;
  logic        load_buffer;
  logic [7:0]  load_address;
  logic [31:0] load_data;

  logic [15:0] header_tag [2];
  logic [7:0]  header_length_m1 [2];
  logic        header_modulation [2];
  logic [7:0]  header_train_pos [2];
  logic [31:0] header_core [2];

  logic        estimator_start;
  logic        estimator_buffer;
  logic        estimator_done;
  logic        estimator_read;
  logic [7:0]  estimator_address;
  cplx16_t     estimator_tap [3];
  logic [15:0] estimator_timing;
  logic [15:0] estimator_power;

  logic        trellis_load;
  logic        trellis_start;
  logic        trellis_buffer;
  logic        trellis_odd;
  logic        trellis_busy;
  logic        trellis_done;
  logic [3:0]  trellis_best_state;
  logic        trellis_symbol_read;
  logic [7:0]  trellis_symbol_address;
  logic        survivor_write;
  logic [7:0]  survivor_write_address;
  logic [31:0] survivor_write_data;
  cplx16_t     trellis_tap [3];
  logic [15:0] trellis_timing;
  logic [15:0] trellis_power;

  logic        traceback_start;
  logic        traceback_buffer;
  logic        traceback_odd;
  logic        traceback_preparing;
  logic        traceback_done;
  logic        survivor_read;
  logic [7:0]  survivor_read_address;
  logic [31:0] survivor_read_data;
  logic        traceback_symbol_read;
  logic [7:0]  traceback_symbol_address;
  logic        soft_write;
  logic [7:0]  soft_write_address;
  logic [7:0]  soft_write_data;
  logic        decision_valid;
  logic [7:0]  decision_step;
  cplx16_t     decision_symbol;
  logic [1:0]  decision_centre;

  logic        measurement_idle;

  logic        output_start;
  logic        output_buffer;
  logic        output_done;
  logic        output_read;
  logic [7:0]  output_address;

  logic        buffer_a_enable [2];
  logic [7:0]  buffer_a_address [2];
  logic [31:0] buffer_a_data [2];
  logic        buffer_b_enable [2];
  logic [7:0]  buffer_b_address [2];
  logic [31:0] buffer_b_read_data [2];

  assign scan_out = 4'd0;

  channel_control u_control (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .burst_valid(burst_valid),
    .burst_ready(burst_ready),
    .burst_data(burst_data),
    .burst_header(burst_header),
    .burst_abort(burst_abort),
    .load_write(load_write),
    .load_buffer(load_buffer),
    .load_address(load_address),
    .load_data(load_data),
    .header_tag(header_tag),
    .header_length_m1(header_length_m1),
    .header_modulation(header_modulation),
    .header_train_pos(header_train_pos),
    .header_core(header_core),
    .estimator_start(estimator_start),
    .estimator_buffer(estimator_buffer),
    .estimator_done(estimator_done),
    .trellis_load(trellis_load),
    .trellis_start(trellis_start),
    .trellis_buffer(trellis_buffer),
    .trellis_odd(trellis_odd),
    .trellis_busy(trellis_busy),
    .trellis_done(trellis_done),
    .traceback_start(traceback_start),
    .traceback_buffer(traceback_buffer),
    .traceback_odd(traceback_odd),
    .traceback_preparing(traceback_preparing),
    .traceback_done(traceback_done),
    .measurement_idle(measurement_idle),
    .output_start(output_start),
    .output_buffer(output_buffer),
    .output_done(output_done),
    .status_free(status_free),
    .status_busy(status_busy)
  );

  // burst buffers: port A writes symbols and soft values, port B reads
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      logic soft_here;
      logic load_here;
      soft_here = soft_write && (traceback_buffer == 1'(buffer));
      load_here = load_write && (load_buffer == 1'(buffer));
      buffer_a_enable[buffer] = soft_here | load_here;
      buffer_a_address[buffer] = soft_here ? soft_write_address : load_address;
      buffer_a_data[buffer] = soft_here ? {24'd0, soft_write_data} : load_data;
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      logic estimator_here;
      logic trellis_here;
      logic traceback_here;
      logic output_here;
      estimator_here = estimator_read && (estimator_buffer == 1'(buffer));
      trellis_here = trellis_symbol_read && (trellis_buffer == 1'(buffer));
      traceback_here = traceback_symbol_read && (traceback_buffer == 1'(buffer));
      output_here = output_read && (output_buffer == 1'(buffer));
      buffer_b_enable[buffer] = estimator_here | trellis_here | traceback_here | output_here;
      buffer_b_address[buffer] = ({8{estimator_here}} & estimator_address)
                               | ({8{trellis_here}} & trellis_symbol_address)
                               | ({8{traceback_here}} & traceback_symbol_address)
                               | ({8{output_here}} & output_address);
    end
  end

  sram_2p_256x32 u_burst_ram0 (
    .clk(clk_core),
    .a_enable(buffer_a_enable[0]),
    .a_write(1'b1),
    .a_address(buffer_a_address[0]),
    .a_write_data(buffer_a_data[0]),
    .a_read_data(),
    .b_enable(buffer_b_enable[0]),
    .b_write(1'b0),
    .b_address(buffer_b_address[0]),
    .b_write_data(32'd0),
    .b_read_data(buffer_b_read_data[0])
  );

  sram_2p_256x32 u_burst_ram1 (
    .clk(clk_core),
    .a_enable(buffer_a_enable[1]),
    .a_write(1'b1),
    .a_address(buffer_a_address[1]),
    .a_write_data(buffer_a_data[1]),
    .a_read_data(),
    .b_enable(buffer_b_enable[1]),
    .b_write(1'b0),
    .b_address(buffer_b_address[1]),
    .b_write_data(32'd0),
    .b_read_data(buffer_b_read_data[1])
  );

  sram_2p_256x32 u_survivor_ram (
    .clk(clk_core),
    .a_enable(survivor_write),
    .a_write(1'b1),
    .a_address(survivor_write_address),
    .a_write_data(survivor_write_data),
    .a_read_data(),
    .b_enable(survivor_read),
    .b_write(1'b0),
    .b_address(survivor_read_address),
    .b_write_data(32'd0),
    .b_read_data(survivor_read_data)
  );

  estimator u_estimator (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .start(estimator_start),
    .modulation(header_modulation[estimator_buffer]),
    .train_pos(header_train_pos[estimator_buffer]),
    .core(header_core[estimator_buffer]),
    .read_enable(estimator_read),
    .read_address(estimator_address),
    .read_data(buffer_b_read_data[estimator_buffer]),
    .done(estimator_done),
    .tap0(estimator_tap[0]),
    .tap1(estimator_tap[1]),
    .tap2(estimator_tap[2]),
    .timing(estimator_timing),
    .power(estimator_power)
  );

  // taps held for the trellis from its start until the traceback has prepared its own
  always_ff @(posedge clk_core) begin
    if (trellis_load) begin
      trellis_tap <= estimator_tap;
      trellis_timing <= estimator_timing;
      trellis_power <= estimator_power;
    end
  end

  trellis u_trellis (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .start(trellis_start),
    .modulation(header_modulation[trellis_buffer]),
    .length_m1(header_length_m1[trellis_buffer]),
    .odd_burst(trellis_odd),
    .tap0(trellis_tap[0]),
    .tap1(trellis_tap[1]),
    .tap2(trellis_tap[2]),
    .busy(trellis_busy),
    .done(trellis_done),
    .best_state(trellis_best_state),
    .symbol_read(trellis_symbol_read),
    .symbol_address(trellis_symbol_address),
    .symbol_data(buffer_b_read_data[trellis_buffer]),
    .survivor_write(survivor_write),
    .survivor_address(survivor_write_address),
    .survivor_data(survivor_write_data)
  );

  traceback u_traceback (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .start(traceback_start),
    .modulation(header_modulation[traceback_buffer]),
    .length_m1(header_length_m1[traceback_buffer]),
    .odd_burst(traceback_odd),
    .best_state(trellis_best_state),
    .tap0(trellis_tap[0]),
    .tap1(trellis_tap[1]),
    .tap2(trellis_tap[2]),
    .survivor_read(survivor_read),
    .survivor_address(survivor_read_address),
    .survivor_data(survivor_read_data),
    .symbol_read(traceback_symbol_read),
    .symbol_address(traceback_symbol_address),
    .symbol_data(buffer_b_read_data[traceback_buffer]),
    .soft_write(soft_write),
    .soft_address(soft_write_address),
    .soft_data(soft_write_data),
    .decision_valid(decision_valid),
    .decision_step(decision_step),
    .decision_symbol(decision_symbol),
    .decision_centre(decision_centre),
    .preparing(traceback_preparing),
    .done(traceback_done)
  );

  measurement u_measurement (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .start(traceback_start),
    .modulation(header_modulation[traceback_buffer]),
    .length_m1(header_length_m1[traceback_buffer]),
    .tag(header_tag[traceback_buffer]),
    .timing(trellis_timing),
    .power(trellis_power),
    .decision_valid(decision_valid),
    .decision_step(decision_step),
    .decision_symbol(decision_symbol),
    .decision_centre(decision_centre),
    .finish(traceback_done),
    .idle(measurement_idle),
    .meas_valid(meas_valid),
    .meas_ready(meas_ready),
    .meas_tag(meas_tag),
    .meas_timing(meas_timing),
    .meas_freq(meas_freq),
    .meas_power(meas_power)
  );

  soft_output u_soft_output (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .start(output_start),
    .modulation(header_modulation[output_buffer]),
    .length_m1(header_length_m1[output_buffer]),
    .read_enable(output_read),
    .read_address(output_address),
    .read_data(buffer_b_read_data[output_buffer][7:0]),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .soft_data(soft_data),
    .soft_last(soft_last),
    .done(output_done)
  );

  assign soft_tag = header_tag[output_buffer];

  // one owner for each buffer port
  always_ff @(posedge clk_core) begin
    if (rst_core_n) begin
      assert (!(load_write && soft_write && load_buffer == traceback_buffer))
        else $error("loader and traceback wrote the same burst buffer");
      for (int buffer = 0; buffer < 2; buffer++)
        assert (3'(estimator_read && estimator_buffer == 1'(buffer))
              + 3'(trellis_symbol_read && trellis_buffer == 1'(buffer))
              + 3'(traceback_symbol_read && traceback_buffer == 1'(buffer))
              + 3'(output_read && output_buffer == 1'(buffer)) <= 3'd1)
          else $error("two stages read burst buffer %0d in one cycle", buffer);
    end
  end

  // survivor words of the traceback's burst that the next burst's trellis has overwritten
  logic       traceback_running;
  logic       next_written;
  logic       next_odd;
  logic [7:0] next_address;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      traceback_running <= 1'b0;
      next_written <= 1'b0;
    end else begin
      if (traceback_start) begin
        traceback_running <= 1'b1;
        next_written <= 1'b0;
      end else if (traceback_done) begin
        traceback_running <= 1'b0;
      end
      if (survivor_write && traceback_running)
        next_written <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (trellis_start)
      next_odd <= trellis_odd;
    if (survivor_write)
      next_address <= survivor_write_address;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core_n && survivor_read && survivor_write)
      assert (survivor_read_address != survivor_write_address)
        else $error("survivor word %0d read and written in one cycle", survivor_read_address);
    if (rst_core_n && survivor_read && traceback_running && next_written)
      assert (next_odd ? survivor_read_address < next_address : survivor_read_address > next_address)
        else $error("traceback read survivor word %0d after the next trellis wrote it", survivor_read_address);
  end

endmodule
