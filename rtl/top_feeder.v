// Feeder of one channel: input register, alignment buffer and the windows of its two tiles.
module top_feeder #(
  parameter HALO = 3
) (
  input  wire                        dac_clk,
  input  wire                        scan_en,
  input  wire                        enable,
  input  wire                        clear,
  input  wire [1:0]                  mode,
  input  wire [6:0]                  delay,
  input  wire [127:0]                sample_data,
  input  wire                        sample_valid,
  output reg  [16*(4+2*HALO)-1:0]    window_even,
  output reg  [16*(4+2*HALO)-1:0]    window_odd,
  output reg                         current_live
);

  localparam WINDOW_BITS = 16 * (4 + 2 * HALO);
  localparam TAIL_BITS = 16 * HALO;

  // CLOCK GATE
  wire feeder_clk;

  cg_cell u_gate (
    .clk     (dac_clk),
    .en      (enable),
    .test_en (scan_en),
    .gclk    (feeder_clk)
  );

  // INPUT REGISTER
  // Each input port drives its register alone. The valid is registered beside the word and
  // masks it one stage later, so the port's wire carries no gate.
  reg [127:0] input_word;
  reg         input_valid;

  always @(posedge feeder_clk) begin
    input_word <= sample_data;
    input_valid <= sample_valid & !clear;
  end

  wire [127:0] valid_word = input_valid ? input_word : 128'd0;

  // BUFFER POINTERS
  // The fill count restarts at the clear and saturates at 128. A word fetched
  // D entries back is live once the count exceeds D, and older entries read as zero.
  // The read address is registered a cycle early from the next write address. D changes only
  // with a restart, which holds every word in flight, so the cycle after a change of D that
  // reads with the old D is never seen at the outputs.
  reg  [6:0] write_address;
  reg  [6:0] read_address;
  reg  [7:0] fill;
  wire [6:0] write_address_next = clear ? 7'd0 : write_address + 7'd1;
  wire       bypass = delay == 7'd0;

  always @(posedge feeder_clk) begin
    write_address <= write_address_next;
    read_address <= write_address_next - delay;
    if (clear)
      fill <= 8'd0;
    else if (!fill[7])
      fill <= fill + 8'd1;
  end

  // ALIGNMENT BUFFER
  wire [127:0] buffer_word;

  sram_2p_128x64 u_sram_west (
    .write_clk     (feeder_clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (valid_word[63:0]),
    .write_mask    ({64{1'b1}}),
    .read_clk      (feeder_clk),
    .read_enable   (!bypass),
    .read_address  (read_address),
    .read_data     (buffer_word[63:0])
  );

  sram_2p_128x64 u_sram_east (
    .write_clk     (feeder_clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (valid_word[127:64]),
    .write_mask    ({64{1'b1}}),
    .read_clk      (feeder_clk),
    .read_enable   (!bypass),
    .read_address  (read_address),
    .read_data     (buffer_word[127:64])
  );

  // BYPASS REGISTER
  reg [127:0] bypass_word;
  reg         fetch_live;

  always @(posedge feeder_clk) begin
    if (clear) begin
      bypass_word <= 128'd0;
      fetch_live <= 1'b0;
    end else begin
      bypass_word <= valid_word;
      fetch_live <= fill > {1'b0, delay};
    end
  end

  // READ REGISTER
  reg [127:0] read_word;
  reg         read_live;

  always @(posedge feeder_clk) begin
    if (clear || !fetch_live)
      read_word <= 128'd0;
    else if (bypass)
      read_word <= bypass_word;
    else
      read_word <= buffer_word;
  end

  always @(posedge feeder_clk) begin
    if (clear)
      read_live <= 1'b0;
    else
      read_live <= fetch_live;
  end

  // WINDOW LOOKAHEAD
  wire                 half_rate = mode != 2'd0;
  reg  [127:0]         current_word;
  reg  [TAIL_BITS-1:0] previous_tail;

  always @(posedge feeder_clk) begin
    if (clear) begin
      current_word <= 128'd0;
      previous_tail <= {TAIL_BITS{1'b0}};
      current_live <= 1'b0;
    end else begin
      current_word <= read_word;
      current_live <= read_live;
      if (half_rate)
        previous_tail <= current_word[16*(4-HALO) +: TAIL_BITS];
      else
        previous_tail <= current_word[16*(8-HALO) +: TAIL_BITS];
    end
  end

  // WINDOW REGISTERS
  // Both sample streams start HALO samples before the current word. The next
  // word is taken from the read register, one stage ahead.
  wire [16*(8+2*HALO)-1:0] full_stream = {read_word[TAIL_BITS-1:0], current_word, previous_tail};
  wire [16*(4+2*HALO)-1:0] half_stream = {read_word[TAIL_BITS-1:0], current_word[63:0], previous_tail};

  always @(posedge feeder_clk) begin
    if (clear) begin
      window_even <= {WINDOW_BITS{1'b0}};
      window_odd <= {WINDOW_BITS{1'b0}};
    end else if (half_rate) begin
      window_even <= {32'd0, half_stream[0 +: WINDOW_BITS-32]};
      window_odd <= {32'd0, half_stream[32 +: WINDOW_BITS-32]};
    end else begin
      window_even <= full_stream[0 +: WINDOW_BITS];
      window_odd <= full_stream[64 +: WINDOW_BITS];
    end
  end

endmodule
