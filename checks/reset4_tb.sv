`timescale 1ns/1ps

// Reset check of the top in four states, with unknown or random inputs.
module reset4_tb;

  localparam int WORDS = 32;
  localparam int WORD_BITS = 77;
  localparam int CODE_BITS = WORDS * WORD_BITS;
  localparam logic [WORD_BITS-1:0] MID_SCALE = {6'd0, 31'd0, {32{1'b1}}, 8'd0};
  localparam real DAC_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam int RESET_APB_CYCLES = 5;        // both resets held low, at least 4
  localparam int RELEASE_GAP_APB_CYCLES = 1;  // apb_rst_n rises this long before dac_rst_n
  localparam int DAC_CYCLES_AFTER = 300;

  // DEVICE UNDER TEST
  logic                 dac_clk = 1'b0;
  logic                 dac_rst_n = 1'bx;
  logic [511:0]         smp_data;
  logic [3:0]           smp_valid;
  wire  [CODE_BITS-1:0] code_out;
  logic                 apb_clk = 1'b0;
  logic                 apb_rst_n = 1'bx;
  logic                 apb_psel;
  logic                 apb_penable;
  logic                 apb_pwrite;
  logic [11:0]          apb_paddr;
  logic [31:0]          apb_pwdata;
  wire  [31:0]          apb_prdata;
  wire                  apb_pready;
  wire                  apb_pslverr;
  logic                 scan_en = 1'b0;      // tied low in functional use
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
  // +inputs=random draws the free inputs every dac cycle from +seed; otherwise they stay X.
  bit random_inputs;
  bit apb_driven = 1'b0;
  int seed = 1;

  always @(negedge dac_clk) begin
    if (random_inputs) begin
      for (int i = 0; i < 16; i++) smp_data[32*i +: 32] = $urandom();
      smp_valid = $urandom();
      scan_in = {$urandom(), $urandom()};
    end else begin
      smp_data = 'x;
      smp_valid = 'x;
      scan_in = 'x;
    end
  end

  always @(negedge apb_clk)
    if (!apb_driven) begin
      if (random_inputs) begin
        {apb_psel, apb_penable, apb_pwrite} = $urandom();
        apb_paddr = $urandom();
        apb_pwdata = $urandom();
      end else begin
        {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = 'x;
      end
    end

  // MONITORS
  bit   codes_watched = 1'b0;
  bit   ready_watched = 1'b0;
  int   dac_samples = 0;
  int   unknown_code_bits = 0;
  int   words_off_mid_scale = 0;
  int   apb_samples = 0;
  int   unknown_apb = 0;
  int   wrong_apb = 0;

  // Outputs are sampled in the middle of the low phase, away from every edge.
  always @(negedge dac_clk)
    if (codes_watched) begin
      dac_samples++;
      for (int w = 0; w < WORDS; w++) begin
        logic [WORD_BITS-1:0] word;
        word = code_out[WORD_BITS*w +: WORD_BITS];
        if ($isunknown(word)) begin
          unknown_code_bits += $countbits(word, 1'bx, 1'bz);
          if (unknown_code_bits < 8)
            $display("time %0t: tile %0d phase %0d code %h has unknown bits", $time, w / 4, w % 4, word);
        end else if (word !== MID_SCALE) begin
          words_off_mid_scale++;
          if (words_off_mid_scale < 8)
            $display("time %0t: tile %0d phase %0d code %h is not mid-scale", $time, w / 4, w % 4, word);
        end
      end
    end

  always @(negedge apb_clk)
    if (ready_watched) begin
      apb_samples++;
      if ($isunknown(apb_pready)) begin
        unknown_apb++;
        $display("time %0t: apb_pready is %b", $time, apb_pready);
      end
    end

  // APB TRANSFERS
  // Setup phase at one falling edge, access phase from the next until a rising edge sees
  // pready. The outputs are judged in every cycle of the access phase.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic error);
    string kind;
    int    waits;

    kind = write ? "write" : "read";
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(APB_PERIOD / 4);
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
        unknown_apb++;
        $display("time %0t: %s %h gives pready %b pslverr %b prdata %h", $time, kind, address,
                 apb_pready, apb_pslverr, apb_prdata);
      end
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
      if (++waits > 20) begin
        unknown_apb++;
        $display("time %0t: %s %h still waits after 20 cycles", $time, kind, address);
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    $display("%s %h: prdata %h pslverr %b after %0d wait states", kind, address, apb_prdata, apb_pslverr, waits);
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address);
    logic [31:0] rdata;
    logic        error;

    apb_transfer(1'b0, address, '0, rdata, error);
  endtask

  task automatic judge_response(input string what, input bit as_expected);
    if (!as_expected) begin
      wrong_apb++;
      $display("%s: wrong response", what);
    end
  endtask

  // SEQUENCE
  // Reads of each kind of register, then an unmapped and a misaligned address.
  logic [11:0] read_addresses[] = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h01c, 12'h020, 12'h070,
                                     12'h080, 12'h0fc, 12'h002};
  localparam logic [11:0] LOCK_ADDR = 12'h00c;
  localparam logic [11:0] CHAN1_ADDR = 12'h014;
  localparam logic [31:0] CHAN1_VALUE = 32'h0000_0301;  // mix, delay 3

  initial begin
    logic [31:0] rdata;
    logic        error;

    random_inputs = 1'b0;
    if ($test$plusargs("inputs=random")) random_inputs = 1'b1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("inputs %s, seed %0d", random_inputs ? "random" : "unknown", seed);

    // Both resets fall together from an unknown start and are held for whole APB cycles.
    #(0.3 * APB_PERIOD);
    dac_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_APB_CYCLES * APB_PERIOD);

    // The APB reset is released first, away from an APB edge, and the bus goes idle.
    apb_rst_n = 1'b1;
    apb_driven = 1'b1;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
    ready_watched = 1'b1;
    #(RELEASE_GAP_APB_CYCLES * APB_PERIOD + 0.13);
    dac_rst_n = 1'b1;
    codes_watched = 1'b1;

    foreach (read_addresses[i]) apb_read(read_addresses[i]);

    // LOCK reads 0 after reset, so a staged write is taken
    apb_transfer(1'b0, LOCK_ADDR, '0, rdata, error);
    judge_response("read of LOCK", error === 1'b0 && rdata === 32'd0);
    apb_transfer(1'b1, CHAN1_ADDR, CHAN1_VALUE, rdata, error);
    judge_response("write of CHAN1", error === 1'b0);
    apb_transfer(1'b0, CHAN1_ADDR, '0, rdata, error);
    judge_response("read of CHAN1", error === 1'b0 && rdata === CHAN1_VALUE);

    wait (dac_samples >= DAC_CYCLES_AFTER);
    $display("dac cycles %0d: unknown code_out bits %0d, words not mid-scale %0d", dac_samples,
             unknown_code_bits, words_off_mid_scale);
    $display("APB samples %0d: unknown pready, pslverr or prdata %0d, wrong responses %0d", apb_samples,
             unknown_apb, wrong_apb);
    if (unknown_code_bits || words_off_mid_scale || unknown_apb || wrong_apb || dac_samples == 0 ||
        apb_samples == 0) begin
      $error("outputs unknown, codes not mid-scale or a wrong APB response after reset");
      $display("RESET4 FAIL");
    end else begin
      $display("RESET4 PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200 * APB_PERIOD);
    $error("watchdog: no end after 200 APB cycles");
    $display("RESET4 FAIL");
    $finish;
  end

endmodule
