// Every trace word with its clk cycle, around the locked testbench.
module spe_trace_monitor;

  spe_tb bench ();

  longint cycle = 0;
  longint ready_low = 0;
  longint words = 0;

  always @(posedge bench.clk) begin
    cycle <= cycle + 1;
    if (bench.trace_valid === 1'b1 && bench.trace_ready === 1'b1) begin
      $display("TRACE %0d %012h", cycle, bench.trace_data);
      words <= words + 1;
    end
    if (bench.trace_ready !== 1'b1) begin
      ready_low <= ready_low + 1;
    end
  end

  final begin
    $display("TRACE WORDS %0d READY LOW %0d CYCLES %0d", words, ready_low, cycle);
  end

endmodule
