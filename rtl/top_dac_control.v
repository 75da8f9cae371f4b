// Reset and commit control of the dac_clk domain, common to the four channels.
module top_dac_control (
  input  wire dac_clk,
  input  wire dac_rst_n,
  input  wire apb_reset,
  input  wire commit_req,
  output reg  dac_reset_d,
  output reg  commit_load,
  output reg  commit_ack,
  output reg  cfg_keep,
  output reg  cfg_loaded
);

  // A dac reset keeps the loaded set while this count runs after a commit ends. It covers the
  // two APB edges in which PENDING falls after commit_ack, and the reset's own two edges, at
  // 100 MHz against 0.8 ns.
  localparam [4:0] KEEP_CYCLES = 5'd31;

  // RESET
  wire dac_rst_sync_n;
  reg  dac_reset;

  rst_sync u_dac_rst_sync (
    .clk        (dac_clk),
    .rst_n      (dac_rst_n),
    .rst_sync_n (dac_rst_sync_n)
  );

  always @(posedge dac_clk) begin
    dac_reset_d <= !dac_rst_sync_n;
    dac_reset <= dac_reset_d;
  end

  // APB RESET
  // Ends the handshake and drops a kept set. Every crossing signal that it cuts short settles
  // while the APB domain is still in reset.
  wire apb_reset_sync;

  sync_2ff u_apb_reset_sync (
    .clk (dac_clk),
    .d   (apb_reset),
    .q   (apb_reset_sync)
  );

  // COMMIT HANDSHAKE
  // A dac reset neither clears nor shortens commit_ack or cfg_loaded. A set that has loaded is
  // kept through the reset, and one that has not loaded yet is loaded after it, so a pending
  // commit always completes.
  wire       req_sync;
  reg        load_copy;
  reg        done;
  reg  [4:0] keep_count;

  sync_2ff u_req_sync (
    .clk (dac_clk),
    .d   (commit_req),
    .q   (req_sync)
  );

  wire clear = dac_reset & !cfg_keep;
  wire complete = load_copy & !clear;
  wire finish = done & !req_sync;
  wire retain = done | complete | (keep_count != 5'd0);

  always @(posedge dac_clk) begin
    commit_load <= !dac_reset & !apb_reset_sync & req_sync & !done & !commit_load & !load_copy;
    load_copy <= !dac_reset & commit_load;
  end

  always @(posedge dac_clk) begin
    if (apb_reset_sync)
      done <= 1'b0;
    else if (!req_sync & !commit_ack & cfg_loaded)
      done <= 1'b0;
    else if (complete)
      done <= 1'b1;
  end

  always @(posedge dac_clk) begin
    if (apb_reset_sync)
      commit_ack <= 1'b0;
    else if (req_sync)
      commit_ack <= commit_ack | done;
    else
      commit_ack <= commit_ack & !cfg_loaded;
  end

  always @(posedge dac_clk) begin
    if (apb_reset_sync | clear)
      cfg_loaded <= 1'b0;
    else if (finish)
      cfg_loaded <= 1'b1;
  end

  always @(posedge dac_clk) begin
    if (apb_reset_sync)
      keep_count <= 5'd0;
    else if (finish)
      keep_count <= KEEP_CYCLES;
    else if (keep_count != 5'd0)
      keep_count <= keep_count - 5'd1;
  end

  always @(posedge dac_clk) begin
    if (apb_reset_sync)
      cfg_keep <= 1'b0;
    else if (!dac_reset)
      cfg_keep <= retain;
  end

endmodule
