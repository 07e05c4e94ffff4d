module user_state (
  input  logic        clk,
  input  logic        rst_n,

  output logic        ready,
  output logic        busy,

  input  logic        track_read_request,
  input  logic        track_write_request,
  input  logic [10:0] track_user,
  input  logic [63:0] track_write_data,
  output logic        track_read_valid,
  output logic        track_write_done,

  input  logic        dispatch_request,
  input  logic [10:0] dispatch_user,
  output logic        dispatch_valid,

  input  logic        host_request,
  input  logic        host_write,
  input  logic        host_high,
  input  logic [10:0] host_user,
  input  logic [31:0] host_wdata,
  output logic        host_ack,

  output logic [63:0] read_data
);

  typedef enum logic [1:0] {
    SOURCE_TRACK_READ,
    SOURCE_TRACK_WRITE,
    SOURCE_DISPATCH,
    SOURCE_HOST
  } source_t;

  logic        clearing;
  logic [8:0]  clear_address;

  logic        pending_valid;
  logic [10:0] pending_user;

  logic        track_in_flight;
  logic        dispatch_in_flight;
  logic        host_in_flight;

  logic        dispatch_held;
  logic        host_held;
  logic        grant_track_write;
  logic        grant_track_read;
  logic        grant_dispatch;
  logic        grant_host;
  logic        grant_any;
  logic [10:0] grant_user;

  logic [3:0]  command_enable;
  logic        command_write;
  logic [8:0]  command_address;
  logic [63:0] command_data;
  logic        command_low;
  logic        command_high;
  logic [63:0] command_mask;

  logic        stage1_valid;
  source_t     stage1_source;
  logic [1:0]  stage1_bank;
  logic        stage2_valid;
  source_t     stage2_source;
  logic [1:0]  stage2_bank;
  logic        stage3_valid;
  source_t     stage3_source;
  logic [1:0]  stage3_bank;

  logic [63:0] bank_data [4];

  // clear after reset
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= 9'd0;
      ready <= 1'b0;
    end else begin
      if (clearing) begin
        clear_address <= clear_address + 9'd1;
        if (clear_address == 9'd511)
          clearing <= 1'b0;
      end
      ready <= ~clearing;
    end

  // arbitration
  assign dispatch_held = pending_valid & (dispatch_user == pending_user);
  assign host_held = pending_valid & (host_user == pending_user);

  assign grant_track_write = ~clearing & track_write_request & ~track_in_flight;
  assign grant_track_read = ~clearing & track_read_request & ~track_in_flight
                          & ~track_write_request;
  assign grant_dispatch = ~clearing & dispatch_request & ~dispatch_in_flight & ~dispatch_held
                        & ~grant_track_write & ~grant_track_read;
  assign grant_host = ~clearing & host_request & ~host_in_flight & ~host_held
                    & ~grant_track_write & ~grant_track_read & ~grant_dispatch;
  assign grant_any = grant_track_write | grant_track_read | grant_dispatch | grant_host;

  always_comb
    if (grant_track_write | grant_track_read)
      grant_user = track_user;
    else if (grant_dispatch)
      grant_user = dispatch_user;
    else
      grant_user = host_user;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      track_in_flight <= 1'b0;
      dispatch_in_flight <= 1'b0;
      host_in_flight <= 1'b0;
    end else begin
      if (grant_track_write | grant_track_read)
        track_in_flight <= 1'b1;
      else if (track_read_valid | track_write_done)
        track_in_flight <= 1'b0;
      if (grant_dispatch)
        dispatch_in_flight <= 1'b1;
      else if (dispatch_valid)
        dispatch_in_flight <= 1'b0;
      if (grant_host)
        host_in_flight <= 1'b1;
      else if (host_ack)
        host_in_flight <= 1'b0;
    end

  // pending update, from tracking's read until its write-back
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pending_valid <= 1'b0;
    else if (grant_track_read)
      pending_valid <= 1'b1;
    else if (grant_track_write)
      pending_valid <= 1'b0;

  always_ff @(posedge clk)
    if (grant_track_read)
      pending_user <= track_user;

  // command register at the memory pins
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      command_enable <= 4'b0000;
      stage1_valid <= 1'b0;
    end else begin
      if (clearing)
        command_enable <= 4'b1111;
      else if (grant_any)
        command_enable <= 4'b0001 << grant_user[10:9];
      else
        command_enable <= 4'b0000;
      stage1_valid <= grant_any;
    end

  always_ff @(posedge clk)
    if (clearing) begin
      command_write <= 1'b1;
      command_address <= clear_address;
      command_data <= 64'd0;
      command_low <= 1'b1;
      command_high <= 1'b1;
    end else if (grant_any) begin
      command_address <= grant_user[8:0];
      stage1_bank <= grant_user[10:9];
      if (grant_track_write) begin
        command_write <= 1'b1;
        command_data <= track_write_data;
        command_low <= 1'b1;
        command_high <= 1'b1;
        stage1_source <= SOURCE_TRACK_WRITE;
      end else if (grant_track_read) begin
        command_write <= 1'b0;
        stage1_source <= SOURCE_TRACK_READ;
      end else if (grant_dispatch) begin
        command_write <= 1'b0;
        stage1_source <= SOURCE_DISPATCH;
      end else begin
        command_write <= host_write;
        command_data <= {host_wdata, host_wdata};
        command_low <= ~host_high;
        command_high <= host_high;
        stage1_source <= SOURCE_HOST;
      end
    end

  assign command_mask = {{32{command_high}}, {32{command_low}}};

  // memories, user 512k to 512k+511 in bank k
  sram_1p_512x64 u_ram0 (
    .clk(clk),
    .enable(command_enable[0]),
    .write(command_write),
    .address(command_address),
    .write_data(command_data),
    .write_mask(command_mask),
    .read_data(bank_data[0])
  );

  sram_1p_512x64 u_ram1 (
    .clk(clk),
    .enable(command_enable[1]),
    .write(command_write),
    .address(command_address),
    .write_data(command_data),
    .write_mask(command_mask),
    .read_data(bank_data[1])
  );

  sram_1p_512x64 u_ram2 (
    .clk(clk),
    .enable(command_enable[2]),
    .write(command_write),
    .address(command_address),
    .write_data(command_data),
    .write_mask(command_mask),
    .read_data(bank_data[2])
  );

  sram_1p_512x64 u_ram3 (
    .clk(clk),
    .enable(command_enable[3]),
    .write(command_write),
    .address(command_address),
    .write_data(command_data),
    .write_mask(command_mask),
    .read_data(bank_data[3])
  );

  // return pipeline, matched to the wrapper's read register
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end

  always_ff @(posedge clk) begin
    stage2_source <= stage1_source;
    stage2_bank <= stage1_bank;
    stage3_source <= stage2_source;
    stage3_bank <= stage2_bank;
  end

  assign read_data = bank_data[stage3_bank];
  assign track_read_valid = stage3_valid & (stage3_source == SOURCE_TRACK_READ);
  assign track_write_done = stage3_valid & (stage3_source == SOURCE_TRACK_WRITE);
  assign dispatch_valid = stage3_valid & (stage3_source == SOURCE_DISPATCH);
  assign host_ack = stage3_valid & (stage3_source == SOURCE_HOST);

  assign busy = clearing | stage1_valid | stage2_valid | stage3_valid;

endmodule
