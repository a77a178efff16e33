`timescale 1ns / 1ps

module spe_scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  // PORTS
  logic        clk;
  logic        cfg_clk;
  logic        rst_n;
  logic        cfg_rst_n;
  logic        in_valid;
  logic [31:0] in_data;
  wire         trace_valid;
  wire  [47:0] trace_data;
  logic        trace_ready;
  logic        axi_awvalid;
  wire         axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  wire         axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  wire         axi_bvalid;
  logic        axi_bready;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid;
  wire         axi_arready;
  logic [11:0] axi_araddr;
  wire         axi_rvalid;
  logic        axi_rready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  spe dut (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .trace_valid (trace_valid),
    .trace_data  (trace_data),
    .trace_ready (trace_ready),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN SETTINGS
  int lengths [CHAINS];
  bit inverted [CHAINS];
  int extra_cycles;
  int cycles;
  int failed_chains;

  // Bits applied before each rising edge, and scan_out seen after it.
  logic applied [CHAINS][];
  logic seen [CHAINS][];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // The delay at which the pattern matches, or -1.
  function automatic int matching_delay(input int chain);
    for (int delay = 1; delay + extra_cycles / 2 <= cycles; delay++) begin
      bit same;
      same = 1'b1;
      for (int cycle = delay - 1; cycle < cycles && same; cycle++) begin
        same = seen[chain][cycle] === (applied[chain][cycle - delay + 1] ^ inverted[chain]);
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    int longest;

    // LENGTHS FROM THE TRACE OF THE NETLIST
    failed_chains = 0;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int invert;
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", k), lengths[k]) ||
          !$value$plusargs($sformatf("scan_invert%0d=%%d", k), invert)) begin
        $fatal(1, "SCAN FAIL no length given for chain %0d", k);
      end
      if (lengths[k] < 1) begin
        $fatal(1, "SCAN FAIL chain %0d has length %0d", k, lengths[k]);
      end
      inverted[k] = invert != 0;
      longest = lengths[k] > longest ? lengths[k] : longest;
    end
    if (!$value$plusargs("extra_cycles=%d", extra_cycles)) begin
      extra_cycles = 256;
    end
    cycles = longest + extra_cycles;
    for (int k = 0; k < CHAINS; k++) begin
      applied[k] = new[cycles];
      seen[k] = new[cycles];
      state[k] = 32'h9e37_79b9 ^ (32'(k + 1) * 32'h0101_0101);
    end

    // SHIFT MODE
    clk = 1'b0;
    cfg_clk = 1'b0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    trace_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    scan_in = '0;

    // SHIFT
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = xorshift(state[k]);
        applied[k][cycle] = state[k][7];
        scan_in[k] = state[k][7];
      end
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      cfg_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      cfg_clk = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][cycle] = scan_out[k];
      end
    end

    // CHECKS
    // A bit applied before edge n must reach scan_out after edge n + length - 1, so that the output is
    // unknown for the first length - 1 edges and follows the pattern from then on.
    for (int k = 0; k < CHAINS; k++) begin
      int first_known;
      int mismatches;
      bit failed;
      first_known = -1;
      failed = 1'b0;
      mismatches = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (first_known < 0 && !$isunknown(seen[k][cycle])) begin
          first_known = cycle;
        end
        if (cycle >= lengths[k] - 1 && seen[k][cycle] !== (applied[k][cycle - lengths[k] + 1] ^ inverted[k])) begin
          mismatches++;
        end
      end
      if (first_known >= 0 && first_known < lengths[k] - 1) begin
        $display("SCAN FAIL chain %0d: scan_out known after %0d edges, before its length of %0d", k, first_known + 1, lengths[k]);
        failed = 1'b1;
      end
      if (mismatches != 0) begin
        int delay;
        delay = matching_delay(k);
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong for a length of %0d; %s", k, mismatches,
                 cycles - lengths[k] + 1, lengths[k],
                 delay < 0 ? "the pattern matches no length" : $sformatf("the pattern matches a length of %0d", delay));
        failed = 1'b1;
      end else begin
        $display("chain %0d: pattern out after %0d edges, as its length, %0d bits compared", k, lengths[k], cycles - lengths[k] + 1);
      end
      failed_chains += failed;
    end

    if (failed_chains != 0) begin
      $fatal(1, "SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
