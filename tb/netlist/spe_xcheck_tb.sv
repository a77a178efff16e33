`timescale 1ns / 1ps

module spe_xcheck_tb;

  localparam real CLK_PERIOD_NS = 13.333;
  localparam int RESET_CYCLES = 16;
  localparam int CLOSE_CYCLES = 3;          // trace_valid low this long after rst_n falls
  localparam int HANDSHAKE_TIMEOUT = 500;   // cfg_clk cycles
  localparam int TRACE_TIMEOUT = 4000;      // clk cycles after the last sample
  localparam int FRAME_POINTS = 64;
  localparam int SAMPLE_GAP = 6;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_RES_CONFIG = 12'h010;
  localparam logic [11:0] ADDR_TWIDDLE = 12'h400;
  localparam logic [11:0] ADDR_WINDOW = 12'h800;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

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

  int failures;
  int clk_cycle;
  int trace_words;
  int write_responses;
  int read_responses;
  bit trace_checked;
  bit axi_checked;

  function automatic void fail(input string reason);
    failures++;
    if (failures <= 20) begin
      $display("XCHECK FAIL %s [clk cycle %0d, %0.3f ns]", reason, clk_cycle, $realtime);
    end
  endfunction

  // A transfer that never completes leaves nothing more to check.
  function automatic void stop(input string reason);
    failures++;
    $fatal(1, "XCHECK FAIL %s [clk cycle %0d], stopped after %0d failed checks", reason, clk_cycle, failures);
  endfunction

  // CLOCKS
  // One process sets both, so that their common rising edges fall in one time step.
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
      if (clk) begin
        cfg_clk = ~cfg_clk;
      end
    end
  end

  initial begin
    clk_cycle = 0;
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  // CONTROL OUTPUTS
  always @(negedge clk) begin
    if (trace_checked && $isunknown(trace_valid)) begin
      fail("trace_valid is unknown");
    end
    if (trace_checked && trace_valid === 1'b1 && trace_ready === 1'b1) begin
      trace_words++;
      if ($isunknown(trace_data)) begin
        fail($sformatf("trace word %0d is %h", trace_words, trace_data));
      end
    end
    if (axi_checked) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready})) begin
        fail($sformatf("AXI ready unknown: awready %b wready %b arready %b", axi_awready, axi_wready, axi_arready));
      end
      if ($isunknown({axi_bvalid, axi_rvalid})) begin
        fail($sformatf("AXI valid unknown: bvalid %b rvalid %b", axi_bvalid, axi_rvalid));
      end
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) begin
        fail($sformatf("axi_bresp %b while axi_bvalid", axi_bresp));
      end
      if (axi_rvalid === 1'b1 && $isunknown(axi_rresp)) begin
        fail($sformatf("axi_rresp %b while axi_rvalid", axi_rresp));
      end
    end
  end

  // AXI MASTER
  task automatic after_edge();
    #(CLK_PERIOD_NS / 4.0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] expected);
    bit address_done;
    bit data_done;
    int waited;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      address_done |= axi_awvalid && axi_awready === 1'b1;
      data_done |= axi_wvalid && axi_wready === 1'b1;
      after_edge();
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
      if (++waited > HANDSHAKE_TIMEOUT) begin
        stop($sformatf("write to %03h not accepted", address));
      end
    end
    axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (++waited > HANDSHAKE_TIMEOUT) begin
        stop($sformatf("no response to the write to %03h", address));
      end
    end while (axi_bvalid !== 1'b1);
    write_responses++;
    if (axi_bresp !== expected) begin
      fail($sformatf("write to %03h answered %b, expected %b", address, axi_bresp, expected));
    end
    after_edge();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, input logic [1:0] expected, output logic [31:0] data);
    int waited;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (++waited > HANDSHAKE_TIMEOUT) begin
        stop($sformatf("read of %03h not accepted", address));
      end
    end while (axi_arready !== 1'b1);
    after_edge();
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (++waited > HANDSHAKE_TIMEOUT) begin
        stop($sformatf("no data for the read of %03h", address));
      end
    end while (axi_rvalid !== 1'b1);
    read_responses++;
    data = axi_rdata;
    if (axi_rresp !== expected) begin
      fail($sformatf("read of %03h answered %b, expected %b", address, axi_rresp, expected));
    end
    after_edge();
    axi_rready = 1'b0;
  endtask

  // STIMULUS
  initial begin
    logic [31:0] data;
    logic [31:0] sample;
    int waited;

    failures = 0;
    trace_words = 0;
    write_responses = 0;
    read_responses = 0;
    trace_checked = 1'b0;
    axi_checked = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    trace_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // RESET FROM AN UNKNOWN STATE
    repeat (CLOSE_CYCLES + 1) @(posedge clk);
    trace_checked = 1'b1;
    repeat (RESET_CYCLES - CLOSE_CYCLES - 1) @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    axi_checked = 1'b1;
    repeat (2) @(posedge cfg_clk);
    after_edge();

    // REGISTERS
    // A refused strobe and an unlisted address give SLVERR, and a read of a table word that was never
    // written returns unknown data with a known response.
    axi_read(ADDR_ID, OKAY, data);
    if (data !== 32'h5350_4501) begin
      fail($sformatf("ID reads %08h", data));
    end
    axi_write(ADDR_CONTROL, 32'h1, 4'h1, SLVERR);
    axi_read(12'h3fc, SLVERR, data);
    axi_read(ADDR_WINDOW + 12'(4 * 511), OKAY, data);
    $display("XCHECK unwritten WINDOW word 511 reads %h", data);
    for (int k = 0; k < 256; k++) begin
      axi_write(ADDR_TWIDDLE + 12'(4 * k), {16'(k * 97), 16'(k * 61)}, 4'hf, OKAY);
    end
    for (int n = 0; n < FRAME_POINTS / 4; n++) begin
      axi_write(ADDR_WINDOW + 12'(4 * n), {16'(40000 + 1000 * n), 16'(56000 - 1000 * n)}, 4'hf, OKAY);
    end

    // ONE FRAME
    // R0 alone at 64 points, no overlap, one bin per point.
    axi_write(ADDR_RES_CONFIG, 32'h0001_0000, 4'hf, OKAY);
    axi_write(ADDR_RES_CONFIG + 12'h010, 32'h0000_0000, 4'hf, OKAY);
    axi_write(ADDR_RES_CONFIG + 12'h020, 32'h0000_0000, 4'hf, OKAY);
    axi_write(ADDR_CONTROL, 32'h1, 4'hf, OKAY);
    waited = 0;
    do begin
      axi_read(ADDR_STATUS, OKAY, data);
      waited++;
    end while (data[8] !== 1'b1 && waited < 20);
    if (data[8] !== 1'b1) begin
      fail($sformatf("STATUS %08h: the engine does not run", data));
    end
    sample = 32'h1234_5678;
    for (int n = 0; n < FRAME_POINTS; n++) begin
      @(posedge clk);
      #(CLK_PERIOD_NS / 4.0);
      sample = sample ^ (sample << 13);
      sample = sample ^ (sample >> 17);
      sample = sample ^ (sample << 5);
      in_valid = 1'b1;
      in_data = sample;
      @(posedge clk);
      #(CLK_PERIOD_NS / 4.0);
      in_valid = 1'b0;
      repeat (SAMPLE_GAP - 2) @(posedge clk);
    end
    waited = 0;
    while (trace_words < FRAME_POINTS && waited < TRACE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end

    // VERDICT
    // Each kind of response and the trace stream must have been seen, or the checks above saw nothing.
    if (trace_words != FRAME_POINTS) begin
      fail($sformatf("%0d trace words, expected %0d", trace_words, FRAME_POINTS));
    end
    if (write_responses == 0 || read_responses == 0) begin
      fail("no write or no read response seen");
    end
    $display("XCHECK %0d trace words, %0d write and %0d read responses, %0d clk cycles checked",
             trace_words, write_responses, read_responses, clk_cycle - CLOSE_CYCLES - 1);
    if (failures != 0) begin
      $fatal(1, "XCHECK FAIL %0d checks failed", failures);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
