// APB register file with the staged configuration, the configuration lock and the APB side of the
// commit handshake.
module top_register_file #(
  parameter COEF_COUNT = 4
) (
  input  wire                       apb_clk,
  input  wire                       apb_rst_n,
  input  wire                       apb_psel,
  input  wire                       apb_penable,
  input  wire                       apb_pwrite,
  input  wire [11:0]                apb_paddr,
  input  wire [31:0]                apb_pwdata,
  output wire [31:0]                apb_prdata,
  output wire                       apb_pready,
  output wire                       apb_pslverr,
  input  wire                       scan_en,

  output reg                        apb_reset,
  output wire [3:0]                 mute,
  output wire                       commit_req,
  input  wire                       commit_ack,
  input  wire                       cfg_loaded,

  output wire [7:0]                 staged_mode,
  output wire [27:0]                staged_delay,
  output wire [30*COEF_COUNT-1:0]   staged_coef,
  output wire [31:0]                staged_weight_rise,
  output wire [31:0]                staged_weight_fall
);

  localparam [11:0] ADDRESS_MUTE   = 12'h000;
  localparam [11:0] ADDRESS_COMMIT = 12'h004;
  localparam [11:0] ADDRESS_STATUS = 12'h008;
  localparam [11:0] ADDRESS_LOCK   = 12'h00C;
  localparam [11:0] ADDRESS_CHAN   = 12'h010;
  localparam [11:0] ADDRESS_COEF   = 12'h020;
  localparam [11:0] ADDRESS_WEIGHT = 12'h080;

  genvar channel;
  genvar index;

  // RESET
  wire apb_rst_sync_n;
  reg  apb_reset_d;

  rst_sync u_apb_rst_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .rst_sync_n (apb_rst_sync_n)
  );

  always @(posedge apb_clk) begin
    apb_reset_d <= !apb_rst_sync_n;
    apb_reset <= apb_reset_d;
  end

  assign apb_pready = !apb_reset;

  // HANDSHAKE SYNCHRONIZERS
  wire ack_sync;
  wire loaded_sync;

  sync_2ff u_ack_sync (
    .clk (apb_clk),
    .d   (commit_ack),
    .q   (ack_sync)
  );

  sync_2ff u_loaded_sync (
    .clk (apb_clk),
    .d   (cfg_loaded),
    .q   (loaded_sync)
  );

  reg  request;
  reg  stale;
  wire pending = request | ack_sync;

  // ADDRESS DECODE
  wire       select_mute = apb_paddr == ADDRESS_MUTE;
  wire       select_commit = apb_paddr == ADDRESS_COMMIT;
  wire       select_status = apb_paddr == ADDRESS_STATUS;
  wire       select_lock = apb_paddr == ADDRESS_LOCK;
  wire [3:0] select_weight;
  wire [3:0] select_chan;
  wire [3*COEF_COUNT-1:0] select_coef;

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : chan_decode
      assign select_chan[channel] = apb_paddr == ADDRESS_CHAN + 4 * channel;
      assign select_weight[channel] = apb_paddr == ADDRESS_WEIGHT + 4 * channel;
    end
    for (index = 0; index < 3 * COEF_COUNT; index = index + 1) begin : coef_decode
      assign select_coef[index] = apb_paddr == ADDRESS_COEF + 32 * (index / COEF_COUNT) + 4 * (index % COEF_COUNT);
    end
  endgenerate

  wire select_staged = (|select_chan) | (|select_coef) | (|select_weight);
  wire mapped = select_mute | select_commit | select_status | select_lock | select_staged;

  // ERRORS
  // While LOCK is set, a write to a staged register is refused; COMMIT, MUTE and LOCK stay open.
  reg  lock;
  wire write_refused = select_status | ((select_staged | select_commit) & pending) | (select_staged & lock)
                     | ((|select_chan) & apb_pwdata[1:0] == 2'd3);
  wire error = !mapped | (apb_pwrite & write_refused);
  wire complete = apb_psel & apb_penable & !apb_reset;
  wire write = complete & apb_pwrite & !error;

  assign apb_pslverr = complete & error;

  // COMMIT REQUEST
  wire commit_write = write & select_commit & apb_pwdata[0];

  always @(posedge apb_clk) begin
    if (apb_reset)
      request <= 1'b0;
    else if (commit_write)
      request <= 1'b1;
    else if (ack_sync)
      request <= 1'b0;
  end

  always @(posedge apb_clk) begin
    if (apb_reset)
      stale <= 1'b1;
    else if (request & ack_sync)
      stale <= 1'b0;
  end

  assign commit_req = request;

  // MUTE
  wire       mute_clk;
  reg  [3:0] mute_bits;

  cg_cell u_mute_gate (
    .clk     (apb_clk),
    .en      (apb_reset | (write & select_mute)),
    .test_en (scan_en),
    .gclk    (mute_clk)
  );

  always @(posedge mute_clk) begin
    if (apb_reset)
      mute_bits <= 4'hf;
    else
      mute_bits <= apb_pwdata[3:0];
  end

  assign mute = mute_bits;

  // LOCK
  // Set by a write with bit 0 set, cleared only by the APB reset.
  wire lock_clk;

  cg_cell u_lock_gate (
    .clk     (apb_clk),
    .en      (apb_reset | (write & select_lock & apb_pwdata[0])),
    .test_en (scan_en),
    .gclk    (lock_clk)
  );

  always @(posedge lock_clk) begin
    lock <= !apb_reset;
  end

  // CHANNEL REGISTERS
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : chan
      wire       chan_clk;
      reg  [1:0] mode;
      reg  [6:0] delay;

      cg_cell u_gate (
        .clk     (apb_clk),
        .en      (apb_reset | (write & select_chan[channel])),
        .test_en (scan_en),
        .gclk    (chan_clk)
      );

      always @(posedge chan_clk) begin
        if (apb_reset) begin
          mode <= 2'd0;
          delay <= 7'd0;
        end else begin
          mode <= apb_pwdata[1:0];
          delay <= apb_pwdata[14:8];
        end
      end

      assign staged_mode[2*channel +: 2] = mode;
      assign staged_delay[7*channel +: 7] = delay;
    end
  endgenerate

  // COEFFICIENTS
  generate
    for (index = 0; index < 3 * COEF_COUNT; index = index + 1) begin : coef
      localparam [9:0] DEFAULT = (index % COEF_COUNT == 0) ? 10'd256 : 10'd0;

      wire       coef_clk;
      reg  [9:0] value;

      cg_cell u_gate (
        .clk     (apb_clk),
        .en      (apb_reset | (write & select_coef[index])),
        .test_en (scan_en),
        .gclk    (coef_clk)
      );

      always @(posedge coef_clk) begin
        if (apb_reset)
          value <= DEFAULT;
        else
          value <= apb_pwdata[9:0];
      end

      assign staged_coef[10*index +: 10] = value;
    end
  endgenerate

  // WEIGHTS
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : chan_weight
      wire       gated_clk;
      reg  [7:0] rise;
      reg  [7:0] fall;

      cg_cell u_gate (
        .clk     (apb_clk),
        .en      (apb_reset | (write & select_weight[channel])),
        .test_en (scan_en),
        .gclk    (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (apb_reset) begin
          rise <= 8'd0;
          fall <= 8'd0;
        end else begin
          rise <= apb_pwdata[7:0];
          fall <= apb_pwdata[15:8];
        end
      end

      assign staged_weight_rise[8*channel +: 8] = rise;
      assign staged_weight_fall[8*channel +: 8] = fall;
    end
  endgenerate

  // READ DATA
  reg [31:0] read_data;
  integer    slot;

  always @(*) begin
    read_data = 32'd0;
    if (select_mute)
      read_data = {28'd0, mute_bits};
    if (select_commit)
      read_data = {31'd0, pending};
    if (select_status)
      read_data = {29'd0, loaded_sync, stale, pending};
    if (select_lock)
      read_data = {31'd0, lock};
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (select_weight[slot])
        read_data = {16'd0, staged_weight_fall[8*slot +: 8], staged_weight_rise[8*slot +: 8]};
      if (select_chan[slot])
        read_data = {17'd0, staged_delay[7*slot +: 7], 6'd0, staged_mode[2*slot +: 2]};
    end
    for (slot = 0; slot < 3 * COEF_COUNT; slot = slot + 1) begin
      if (select_coef[slot])
        read_data = {{22{staged_coef[10*slot+9]}}, staged_coef[10*slot +: 10]};
    end
  end

  assign apb_prdata = (apb_psel & !apb_pwrite & mapped) ? read_data : 32'd0;

endmodule
