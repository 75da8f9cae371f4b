// Reset and commit control of the dac_clk domain, common to the four channels.
module top_dac_control (
  input  wire dac_clk,
  input  wire dac_rst_n,
  input  wire commit_req,
  output reg  dac_reset_d,
  output reg  commit_load,
  output reg  commit_ack
);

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

  // COMMIT HANDSHAKE
  wire req_sync;
  reg  req_seen;

  sync_2ff u_req_sync (
    .clk (dac_clk),
    .d   (commit_req),
    .q   (req_sync)
  );

  always @(posedge dac_clk) begin
    if (dac_reset) begin
      req_seen <= 1'b0;
      commit_load <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      req_seen <= req_sync;
      commit_load <= req_sync & !req_seen;
      commit_ack <= req_seen;
    end
  end

endmodule
