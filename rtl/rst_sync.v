// Reset synchronizer, asserted asynchronously and released on the second edge.
module rst_sync (
  input  wire clk,
  input  wire rst_n,
  output wire rst_sync_n
);

  reg first;
  reg second;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  assign rst_sync_n = second;

endmodule
