`timescale 1ns/1ps

// Tie-off check of the scan outputs of the top before its chains are stitched.
module scan_tied_tb;

  localparam int CODE_BITS = 32 * 77;
  localparam real DAC_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam int UNKNOWN_DAC_CYCLES = 50;
  localparam int RANDOM_DAC_CYCLES = 2000;

  // DEVICE UNDER TEST
  logic                 dac_clk = 1'b0;
  logic                 dac_rst_n;
  logic [511:0]         smp_data;
  logic [3:0]           smp_valid;
  wire  [CODE_BITS-1:0] code_out;
  logic                 apb_clk = 1'b0;
  logic                 apb_rst_n;
  logic                 apb_psel;
  logic                 apb_penable;
  logic                 apb_pwrite;
  logic [11:0]          apb_paddr;
  logic [31:0]          apb_pwdata;
  wire  [31:0]          apb_prdata;
  wire                  apb_pready;
  wire                  apb_pslverr;
  logic                 scan_en;
  logic [40:0]          scan_in;
  wire  [40:0]          scan_out;

  denc_top dut (
    .dac_clk     (dac_clk),
    .dac_rst_n   (dac_rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .code_out    (code_out),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  always #(DAC_PERIOD / 2) dac_clk = ~dac_clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // INPUTS
  // Unknown at first, then random every cycle of each clock, resets and scan enable included.
  // The resets are low in about one cycle of eight.
  bit random_inputs = 1'b0;
  int seed = 1;

  always @(negedge dac_clk) begin
    if (random_inputs) begin
      for (int i = 0; i < 16; i++) smp_data[32*i +: 32] = $urandom();
      smp_valid = $urandom();
      scan_en = $urandom();
      scan_in = {$urandom(), $urandom()};
      dac_rst_n = ($urandom() % 8) != 0;
    end else begin
      {smp_data, smp_valid, scan_en, scan_in, dac_rst_n} = 'x;
    end
  end

  always @(negedge apb_clk) begin
    if (random_inputs) begin
      {apb_psel, apb_penable, apb_pwrite} = $urandom();
      apb_paddr = $urandom();
      apb_pwdata = $urandom();
      apb_rst_n = ($urandom() % 8) != 0;
    end else begin
      {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_rst_n} = 'x;
    end
  end

  // MONITOR
  // Sampled at both dac edges, just before each, and at every change of the outputs.
  int samples = 0;
  int wrong_samples = 0;
  logic [40:0] wrong_bits = '0;

  task automatic judge(input string when);
    samples++;
    if (scan_out !== '0) begin
      wrong_samples++;
      for (int chain = 0; chain < 41; chain++)
        if (scan_out[chain] !== 1'b0) wrong_bits[chain] = 1'b1;
      if (wrong_samples <= 8) $display("time %0t (%s): scan_out %b", $time, when, scan_out);
    end
  endtask

  always @(dac_clk) begin
    #(DAC_PERIOD / 2 - 0.01);
    judge("sample");
  end

  always @(scan_out) judge("change");

  // SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("seed %0d", seed);

    repeat (UNKNOWN_DAC_CYCLES) @(posedge dac_clk);
    random_inputs = 1'b1;
    repeat (RANDOM_DAC_CYCLES) @(posedge dac_clk);

    $display("samples %0d: scan_out not 0 in %0d", samples, wrong_samples);
    if (wrong_samples || samples == 0) begin
      for (int chain = 0; chain < 41; chain++)
        if (wrong_bits[chain]) $display("scan_out[%0d] was not 0", chain);
      $error("scan outputs not tied low");
      $display("SCAN TIED FAIL");
    end else begin
      $display("SCAN TIED PASS");
    end
    $finish;
  end

endmodule
