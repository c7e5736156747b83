module context_pipeline #(
  parameter WINDOW_DEPTH = 128
) (
  input              clk,
  input              rst,
  input              scan_en,

  input              issue_valid,
  input      [3:0]   issue_kind,
  input      [9:0]   issue_qp,
  input      [15:0]  issue_wr_id,
  input      [7:0]   issue_count,
  input      [23:0]  issue_psn_p,
  input      [23:0]  issue_psn_f,
  input      [23:0]  issue_psn_l,
  input              issue_read,
  input      [1:0]   issue_distance,

  input      [3:0]   cfg_retry_limit,

  output reg         init_done,

  output reg         x_valid,
  output reg [3:0]   x_kind,
  output reg [9:0]   x_qp,
  output reg         x_grant_valid,
  output reg [63:0]  x_grant_data,
  output reg         x_cpl_valid,
  output reg [1:0]   x_cpl_status,
  output reg [2:0]   x_cpl_count,
  output reg [3:0]   x_cpl_slot,
  output reg         x_run_valid,
  output reg [23:0]  x_run_start,
  output     [23:0]  x_base,
  output     [23:0]  x_next,
  output     [127:0] x_bitmap,
  output     [255:0] x_wr_records,
  output     [1:0]   x_wr_head,
  output     [2:0]   x_wr_count,
  output reg         x_post_fatal,
  output reg         x_arm_valid,
  output reg         x_timeout_hit
);

  localparam W = WINDOW_DEPTH;
  localparam LOG_DEPTH = (WINDOW_DEPTH == 64) ? 6 : 7;
  localparam BITMAP_LOW = 62;
  localparam RECORDS_LOW = 62 + W;
  localparam STATE_WIDTH = 254 + W;
  localparam SELECT_GROUPS = (STATE_WIDTH + 2*W + 15) / 16;

  // a depth other than 64 or 128 instantiates a module that does not exist
  generate
    if (WINDOW_DEPTH != 64 && WINDOW_DEPTH != 128) begin : depth_check
      window_depth_must_be_64_or_128 u_unsupported_depth ();
    end
  endgenerate

  // init sweep
  reg [7:0] init_row;

  always @(posedge clk) begin
    if (rst) begin
      init_row <= 8'd0;
      init_done <= 1'b0;
    end
    else if (!init_done) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'd255)
        init_done <= 1'b1;
    end
  end

  wire sweeping = ~init_done & ~rst;

  // write stage and write buffer registers
  reg                   w1_valid;
  reg [1:0]             w1_bank;
  reg [7:0]             w1_row;
  reg [2:0]             w1_enable;
  reg [STATE_WIDTH-1:0] x_state;
  reg [STATE_WIDTH-1:0] w1_state;

  reg                   buffer_valid;
  reg [1:0]             buffer_bank;
  reg [7:0]             buffer_row;
  reg [2:0]             buffer_enable;
  reg [STATE_WIDTH-1:0] buffer_state;

  // bank schedule
  wire [3:0]    bank_read;
  wire [3:0]    ctx_enable;
  wire [3:0]    bmp_enable;
  wire [3:0]    wr_enable;
  wire [3:0]    bank_write;
  wire [31:0]   bank_address;
  wire [511:0]  ctx_write_data;
  wire [511:0]  bmp_write_data;
  wire [1023:0] wr_write_data;
  wire [511:0]  ctx_read_data;
  wire [511:0]  bmp_read_data;
  wire [1023:0] wr_read_data;

  genvar bank;
  genvar slot;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : bank_port
      wire                   w1_here = w1_valid & (w1_bank == bank);
      wire                   buffer_here = buffer_valid & (buffer_bank == bank);
      wire                   from_w1 = w1_here & ~bank_read[bank];
      wire                   from_buffer = buffer_here & ~bank_read[bank] & ~w1_here;
      wire [2:0]             write_enables = from_w1 ? (w1_enable | (buffer_here ? buffer_enable : 3'd0)) : (from_buffer ? buffer_enable : 3'd0);
      // a bank that is read ignores its write data and row, so they are chosen
      // without the issue decision
      wire [7:0]             write_row = w1_here ? w1_row : buffer_row;
      wire [STATE_WIDTH-1:0] write_state = w1_here ? w1_state : buffer_state;
      wire [127:0]           ctx_word = write_state[61:0];
      wire [127:0]           bmp_word = write_state[BITMAP_LOW +: W];
      wire [255:0]           wr_word;

      for (slot = 0; slot < 4; slot = slot + 1) begin : record_word
        assign wr_word[64*slot +: 64] = {16'd0, write_state[RECORDS_LOW+48*slot +: 48]};
      end

      assign bank_read[bank] = issue_valid & issue_read & (issue_qp[1:0] == bank);
      assign ctx_enable[bank] = sweeping | bank_read[bank] | write_enables[0];
      assign bmp_enable[bank] = sweeping | bank_read[bank] | write_enables[1];
      assign wr_enable[bank] = sweeping | bank_read[bank] | write_enables[2];
      assign bank_write[bank] = ~bank_read[bank];
      assign bank_address[8*bank +: 8] = bank_read[bank] ? issue_qp[9:2] : (sweeping ? init_row : write_row);
      assign ctx_write_data[128*bank +: 128] = sweeping ? 128'd0 : ctx_word;
      assign bmp_write_data[128*bank +: 128] = sweeping ? 128'd0 : bmp_word;
      assign wr_write_data[256*bank +: 256] = sweeping ? 256'd0 : wr_word;
    end
  endgenerate

  // bank macros
  sram_256x128 u_ctx0 (
    .clk(clk),
    .enable(ctx_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[7:0]),
    .write_data(ctx_write_data[127:0]),
    .read_data(ctx_read_data[127:0])
  );

  sram_256x128 u_ctx1 (
    .clk(clk),
    .enable(ctx_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[15:8]),
    .write_data(ctx_write_data[255:128]),
    .read_data(ctx_read_data[255:128])
  );

  sram_256x128 u_ctx2 (
    .clk(clk),
    .enable(ctx_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[23:16]),
    .write_data(ctx_write_data[383:256]),
    .read_data(ctx_read_data[383:256])
  );

  sram_256x128 u_ctx3 (
    .clk(clk),
    .enable(ctx_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[31:24]),
    .write_data(ctx_write_data[511:384]),
    .read_data(ctx_read_data[511:384])
  );

  sram_256x128 u_bmp0 (
    .clk(clk),
    .enable(bmp_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[7:0]),
    .write_data(bmp_write_data[127:0]),
    .read_data(bmp_read_data[127:0])
  );

  sram_256x128 u_bmp1 (
    .clk(clk),
    .enable(bmp_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[15:8]),
    .write_data(bmp_write_data[255:128]),
    .read_data(bmp_read_data[255:128])
  );

  sram_256x128 u_bmp2 (
    .clk(clk),
    .enable(bmp_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[23:16]),
    .write_data(bmp_write_data[383:256]),
    .read_data(bmp_read_data[383:256])
  );

  sram_256x128 u_bmp3 (
    .clk(clk),
    .enable(bmp_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[31:24]),
    .write_data(bmp_write_data[511:384]),
    .read_data(bmp_read_data[511:384])
  );

  sram_256x256 u_wr0 (
    .clk(clk),
    .enable(wr_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[7:0]),
    .write_data(wr_write_data[255:0]),
    .read_data(wr_read_data[255:0])
  );

  sram_256x256 u_wr1 (
    .clk(clk),
    .enable(wr_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[15:8]),
    .write_data(wr_write_data[511:256]),
    .read_data(wr_read_data[511:256])
  );

  sram_256x256 u_wr2 (
    .clk(clk),
    .enable(wr_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[23:16]),
    .write_data(wr_write_data[767:512]),
    .read_data(wr_read_data[767:512])
  );

  sram_256x256 u_wr3 (
    .clk(clk),
    .enable(wr_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[31:24]),
    .write_data(wr_write_data[1023:768]),
    .read_data(wr_read_data[1023:768])
  );

  // write buffer
  wire w1_blocked = w1_valid & bank_read[w1_bank];
  wire buffer_blocked = buffer_valid & bank_read[buffer_bank];
  wire buffer_same_bank = buffer_valid & (buffer_bank == w1_bank);
  wire buffer_clock;

  clock_gate u_buffer_gate (
    .clk(clk),
    .enable(w1_blocked),
    .scan_enable(scan_en),
    .gated_clk(buffer_clock)
  );

  always @(posedge buffer_clock) begin
    buffer_bank <= w1_bank;
    buffer_row <= w1_row;
    buffer_enable <= w1_enable | (buffer_same_bank ? buffer_enable : 3'd0);
    buffer_state <= w1_state;
  end

  always @(posedge clk) begin
    if (rst)
      buffer_valid <= 1'b0;
    else
      buffer_valid <= w1_blocked | buffer_blocked;
  end

  // bank address registers
  reg [3:0]  bank_sampled;
  wire [31:0] bank_sampled_row;

  always @(posedge clk) begin
    if (rst)
      bank_sampled <= 4'd0;
    else
      bank_sampled <= bank_read;
  end

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : bank_row_register
      wire      row_clock;
      reg [7:0] sampled_row;

      clock_gate u_row_gate (
        .clk(clk),
        .enable(bank_read[bank]),
        .scan_enable(scan_en),
        .gated_clk(row_clock)
      );

      always @(posedge row_clock)
        sampled_row <= issue_qp[9:2];

      assign bank_sampled_row[8*bank +: 8] = sampled_row;
    end
  endgenerate

  // R stage
  reg        r_valid;
  reg [3:0]  r_kind;
  reg [9:0]  r_qp;
  reg [15:0] r_wr_id;
  reg [7:0]  r_count;
  reg [23:0] r_psn_p;
  reg [23:0] r_psn_f;
  reg [23:0] r_psn_l;
  reg        r_read;
  reg [1:0]  r_distance;
  wire       r_clock;

  clock_gate u_r_gate (
    .clk(clk),
    .enable(issue_valid),
    .scan_enable(scan_en),
    .gated_clk(r_clock)
  );

  always @(posedge clk) begin
    if (rst)
      r_valid <= 1'b0;
    else
      r_valid <= issue_valid;
  end

  always @(posedge r_clock) begin
    r_kind <= issue_kind;
    r_qp <= issue_qp;
    r_wr_id <= issue_wr_id;
    r_count <= issue_count;
    r_psn_p <= issue_psn_p;
    r_psn_f <= issue_psn_f;
    r_psn_l <= issue_psn_l;
    r_read <= issue_read;
    r_distance <= issue_distance;
  end

  // event-only terms for the execute stage
  wire [23:0] r_end = r_psn_l + 24'd1;
  wire [23:0] r_psn_lap = r_psn_p + W;
  wire [23:0] r_end_lap = r_end + W;
  wire [W-1:0] r_psn_thermometer;
  wire [W-1:0] r_first_thermometer;
  wire [W-1:0] r_end_thermometer;
  wire        r_last_before_first;
  wire        r_first_at_or_before_psn;
  wire        r_psn_before_end;
  wire        r_first_end_same_lap = (r_psn_f[23:LOG_DEPTH] == r_end[23:LOG_DEPTH]);
  wire        r_psn_first_same_lap = (r_psn_p[23:LOG_DEPTH] == r_psn_f[23:LOG_DEPTH]);

  position_decode #(
    .WIDTH(W),
    .LOG_WIDTH(LOG_DEPTH)
  ) u_psn_position (
    .position(r_psn_p[LOG_DEPTH-1:0]),
    .thermometer(r_psn_thermometer),
    .one_hot()
  );

  position_decode #(
    .WIDTH(W),
    .LOG_WIDTH(LOG_DEPTH)
  ) u_first_position (
    .position(r_psn_f[LOG_DEPTH-1:0]),
    .thermometer(r_first_thermometer),
    .one_hot()
  );

  position_decode #(
    .WIDTH(W),
    .LOG_WIDTH(LOG_DEPTH)
  ) u_end_position (
    .position(r_end[LOG_DEPTH-1:0]),
    .thermometer(r_end_thermometer),
    .one_hot()
  );

  // circular ranges between event PSNs
  wire [W-1:0] r_first_to_end = r_first_end_same_lap ? (r_first_thermometer & ~r_end_thermometer) : (r_first_thermometer | ~r_end_thermometer);
  wire [W-1:0] r_psn_to_first = r_psn_first_same_lap ? (r_psn_thermometer & ~r_first_thermometer) : (r_psn_thermometer | ~r_first_thermometer);

  serial_compare u_last_first (
    .first(r_psn_l),
    .second(r_psn_f),
    .difference(),
    .precedes(r_last_before_first),
    .precedes_or_equal(),
    .equal()
  );

  serial_compare u_first_psn (
    .first(r_psn_f),
    .second(r_psn_p),
    .difference(),
    .precedes(),
    .precedes_or_equal(r_first_at_or_before_psn),
    .equal()
  );

  serial_compare u_psn_end (
    .first(r_psn_p),
    .second(r_end),
    .difference(),
    .precedes(r_psn_before_end),
    .precedes_or_equal(),
    .equal()
  );

  wire r_from_loop = ~r_read & (r_distance == 2'd1);

  // bank multiplexer and write buffer forwarding
  wire [4*STATE_WIDTH-1:0] bank_state;
  wire [STATE_WIDTH-1:0]   memory_state = bank_state[0 +: STATE_WIDTH] | bank_state[STATE_WIDTH +: STATE_WIDTH] | bank_state[2*STATE_WIDTH +: STATE_WIDTH] | bank_state[3*STATE_WIDTH +: STATE_WIDTH];

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : bank_select
      wire [STATE_WIDTH-1:0] read_state;

      assign read_state[61:0] = ctx_read_data[128*bank +: 62];
      assign read_state[BITMAP_LOW +: W] = bmp_read_data[128*bank +: W];

      for (slot = 0; slot < 4; slot = slot + 1) begin : record_field
        assign read_state[RECORDS_LOW+48*slot +: 48] = wr_read_data[256*bank+64*slot +: 48];
      end

      assign bank_state[STATE_WIDTH*bank +: STATE_WIDTH] = {STATE_WIDTH{bank_sampled[bank]}} & read_state;
    end
  endgenerate

  wire forward_buffer = buffer_valid & bank_sampled[buffer_bank] & (buffer_row == bank_sampled_row[8*buffer_bank +: 8]);

  // bypass at distances 2 and 3, taken here from the X and W1 registers one cycle early
  // the macro word joins last, so the read path passes only the bank multiplexer
  wire [STATE_WIDTH-1:0] early_state = forward_buffer ? buffer_state : ((r_distance == 2'd2) ? x_state : w1_state);
  wire [STATE_WIDTH-1:0] candidate_state = ({STATE_WIDTH{~forward_buffer}} & memory_state) | ({STATE_WIDTH{~r_read | forward_buffer}} & early_state);
  wire [W-1:0]           candidate_base_thermometer;
  wire [W-1:0]           candidate_next_thermometer;

  position_decode #(
    .WIDTH(W),
    .LOG_WIDTH(LOG_DEPTH)
  ) u_base_position (
    .position(candidate_state[2 +: LOG_DEPTH]),
    .thermometer(candidate_base_thermometer),
    .one_hot()
  );

  position_decode #(
    .WIDTH(W),
    .LOG_WIDTH(LOG_DEPTH)
  ) u_next_position (
    .position(candidate_state[26 +: LOG_DEPTH]),
    .thermometer(candidate_next_thermometer),
    .one_hot()
  );

  // C stage
  reg                   c_valid;
  reg [3:0]             c_kind;
  reg [9:0]             c_qp;
  reg [15:0]            c_wr_id;
  reg [7:0]             c_count;
  reg [23:0]            c_psn;
  reg [23:0]            c_first;
  reg [23:0]            c_end;
  reg [23:0]            c_psn_lap;
  reg [23:0]            c_end_lap;
  reg                   c_range_ordered;
  reg                   c_first_at_or_before_psn;
  reg                   c_psn_before_end;
  reg [W-1:0]           c_psn_thermometer;
  reg [W-1:0]           c_first_thermometer;
  reg [W-1:0]           c_end_thermometer;
  reg [W-1:0]           c_first_to_end;
  reg [W-1:0]           c_psn_to_first;
  reg [STATE_WIDTH-1:0] c_state;
  reg [W-1:0]           c_base_thermometer;
  reg [W-1:0]           c_next_thermometer;
  wire                  c_clock;

  clock_gate u_c_gate (
    .clk(clk),
    .enable(r_valid),
    .scan_enable(scan_en),
    .gated_clk(c_clock)
  );

  always @(posedge clk) begin
    if (rst)
      c_valid <= 1'b0;
    else
      c_valid <= r_valid;
  end

  always @(posedge c_clock) begin
    c_kind <= r_kind;
    c_qp <= r_qp;
    c_wr_id <= r_wr_id;
    c_count <= r_count;
    c_psn <= r_psn_p;
    c_first <= r_psn_f;
    c_end <= r_end;
    c_psn_lap <= r_psn_lap;
    c_end_lap <= r_end_lap;
    c_range_ordered <= ~r_last_before_first;
    c_first_at_or_before_psn <= r_first_at_or_before_psn;
    c_psn_before_end <= r_psn_before_end;
    c_psn_thermometer <= r_psn_thermometer;
    c_first_thermometer <= r_first_thermometer;
    c_end_thermometer <= r_end_thermometer;
    c_first_to_end <= r_first_to_end;
    c_psn_to_first <= r_psn_to_first;
    c_state <= candidate_state;
    c_base_thermometer <= candidate_base_thermometer;
    c_next_thermometer <= candidate_next_thermometer;
  end

  // loop bypass
  reg [W-1:0]           x_base_thermometer;
  reg [W-1:0]           x_next_thermometer;
  wire [SELECT_GROUPS-1:0] loop_copy;
  genvar group;
  reg loop_select;
  reg [STATE_WIDTH-1:0] operand;
  reg [W-1:0]           operand_base_thermometer;
  reg [W-1:0]           operand_next_thermometer;
  integer operand_bit;

  // one select register for every 16 operand bits keeps the select nets short
  // keep stops synthesis from merging the copies back into one register
  generate
    for (group = 0; group < SELECT_GROUPS; group = group + 1) begin : bypass_select
      reg from_loop;

      (* keep *)
      always @(posedge c_clock)
        from_loop <= r_from_loop;

      assign loop_copy[group] = from_loop;
    end
  endgenerate

  always @* begin
    for (operand_bit = 0; operand_bit < STATE_WIDTH; operand_bit = operand_bit + 1) begin
      loop_select = loop_copy[operand_bit/16];
      operand[operand_bit] = loop_select ? x_state[operand_bit] : c_state[operand_bit];
    end
    for (operand_bit = 0; operand_bit < W; operand_bit = operand_bit + 1) begin
      loop_select = loop_copy[(STATE_WIDTH+operand_bit)/16];
      operand_base_thermometer[operand_bit] = loop_select ? x_base_thermometer[operand_bit] : c_base_thermometer[operand_bit];
      loop_select = loop_copy[(STATE_WIDTH+W+operand_bit)/16];
      operand_next_thermometer[operand_bit] = loop_select ? x_next_thermometer[operand_bit] : c_next_thermometer[operand_bit];
    end
  end

  // start positions, taken from the edge of each thermometer
  wire [W-1:0] c_psn_one_hot = c_psn_thermometer & ~{c_psn_thermometer[W-2:0], 1'b0};
  wire [W-1:0] c_end_one_hot = c_end_thermometer & ~{c_end_thermometer[W-2:0], 1'b0};

  // execute
  wire [61:0]  exec_context;
  wire [W-1:0] exec_bitmap;
  wire [W-1:0] exec_base_thermometer;
  wire [W-1:0] exec_next_thermometer;
  wire [191:0] exec_records;
  wire [2:0]   exec_write_enable;
  wire         exec_grant_valid;
  wire [63:0]  exec_grant_data;
  wire         exec_cpl_valid;
  wire [1:0]   exec_cpl_status;
  wire [2:0]   exec_cpl_count;
  wire [3:0]   exec_cpl_slot;
  wire         exec_run_valid;
  wire [23:0]  exec_run_start;
  wire         exec_post_fatal;
  wire         exec_arm_valid;
  wire         exec_timeout_hit;

  sack_window #(
    .WINDOW_DEPTH(W)
  ) u_exec (
    .context_in(operand[61:0]),
    .bitmap_in(operand[BITMAP_LOW +: W]),
    .base_thermometer(operand_base_thermometer),
    .next_thermometer(operand_next_thermometer),
    .records_in(operand[RECORDS_LOW +: 192]),
    .event_kind(c_kind),
    .event_qp(c_qp),
    .event_wr_id(c_wr_id),
    .event_count(c_count),
    .event_psn(c_psn),
    .event_first(c_first),
    .event_end(c_end),
    .event_psn_lap(c_psn_lap),
    .event_end_lap(c_end_lap),
    .psn_one_hot(c_psn_one_hot),
    .end_one_hot(c_end_one_hot),
    .psn_thermometer(c_psn_thermometer),
    .first_thermometer(c_first_thermometer),
    .end_thermometer(c_end_thermometer),
    .first_to_end(c_first_to_end),
    .psn_to_first(c_psn_to_first),
    .range_ordered(c_range_ordered),
    .first_at_or_before_psn(c_first_at_or_before_psn),
    .psn_before_end(c_psn_before_end),
    .retry_limit(cfg_retry_limit),
    .context_out(exec_context),
    .bitmap_out(exec_bitmap),
    .base_thermometer_out(exec_base_thermometer),
    .next_thermometer_out(exec_next_thermometer),
    .records_out(exec_records),
    .write_enable(exec_write_enable),
    .grant_valid(exec_grant_valid),
    .grant_data(exec_grant_data),
    .cpl_valid(exec_cpl_valid),
    .cpl_status(exec_cpl_status),
    .cpl_count(exec_cpl_count),
    .cpl_slot(exec_cpl_slot),
    .run_valid(exec_run_valid),
    .run_start(exec_run_start),
    .post_fatal(exec_post_fatal),
    .arm_valid(exec_arm_valid),
    .timeout_hit(exec_timeout_hit)
  );

  // X stage
  reg [2:0] x_enable;
  wire      x_clock;

  clock_gate u_x_gate (
    .clk(clk),
    .enable(c_valid),
    .scan_enable(scan_en),
    .gated_clk(x_clock)
  );

  always @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
      x_grant_valid <= 1'b0;
      x_cpl_valid <= 1'b0;
      x_run_valid <= 1'b0;
      x_post_fatal <= 1'b0;
      x_arm_valid <= 1'b0;
      x_timeout_hit <= 1'b0;
    end
    else begin
      x_valid <= c_valid;
      x_grant_valid <= c_valid & exec_grant_valid;
      x_cpl_valid <= c_valid & exec_cpl_valid;
      x_run_valid <= c_valid & exec_run_valid;
      x_post_fatal <= c_valid & exec_post_fatal;
      x_arm_valid <= c_valid & exec_arm_valid;
      x_timeout_hit <= c_valid & exec_timeout_hit;
    end
  end

  always @(posedge x_clock) begin
    x_kind <= c_kind;
    x_qp <= c_qp;
    x_grant_data <= exec_grant_data;
    x_cpl_status <= exec_cpl_status;
    x_cpl_count <= exec_cpl_count;
    x_cpl_slot <= exec_cpl_slot;
    x_run_start <= exec_run_start;
    x_enable <= exec_write_enable;
    x_state <= {exec_records, exec_bitmap, exec_context};
    x_base_thermometer <= exec_base_thermometer;
    x_next_thermometer <= exec_next_thermometer;
  end

  assign x_base = x_state[25:2];
  assign x_next = x_state[49:26];
  assign x_bitmap = x_state[BITMAP_LOW +: W];
  assign x_wr_head = x_state[57:56];
  assign x_wr_count = x_state[60:58];

  genvar record;
  generate
    for (record = 0; record < 4; record = record + 1) begin : record_output
      assign x_wr_records[64*record +: 64] = {16'd0, x_state[RECORDS_LOW+48*record +: 48]};
    end
  endgenerate

  // W1
  wire w1_clock;

  clock_gate u_w1_gate (
    .clk(clk),
    .enable(x_valid),
    .scan_enable(scan_en),
    .gated_clk(w1_clock)
  );

  always @(posedge clk) begin
    if (rst)
      w1_valid <= 1'b0;
    else
      w1_valid <= x_valid;
  end

  always @(posedge w1_clock) begin
    w1_bank <= x_qp[1:0];
    w1_row <= x_qp[9:2];
    w1_enable <= x_enable;
    w1_state <= x_state;
  end

endmodule
