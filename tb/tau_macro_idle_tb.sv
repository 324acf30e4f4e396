// Macro clocks of tau_engine with no event in flight, around the top-level testbench
`timescale 1ns/1ps

module tau_macro_idle_tb;

  localparam int BANK_MACROS = 16;
  localparam int WEIGHT_MACROS = 2;

  // A core reset takes effect on the third core_clk edge, and the last
  // fetch of an event lands long before its packet ends, so 8 cycles cover
  // every access that the bench's own view of the traffic still misses.
  localparam int GRACE_CYCLES = 8;

  // A weight row commits inside its APB write, which the core may still
  // perform for a few cycles after presetn abandons the transfer
  localparam int APB_GRACE_CYCLES = 16;

  // The same runs, chosen by the same plusargs
  tau_engine_tb bench ();

  // Quiet time on the bench's own sample ticks
  bit armed = 1'b0;
  int event_quiet = 0;
  int apb_quiet = 0;
  longint idle_cycles = 0;
  longint bank_edges = 0;
  longint weight_edges = 0;
  longint idle_edges = 0;

  // Nothing is judged before the power-on reset has been released
  always @(bench.core_tick) begin
    if (bench.core_rst_n) armed = 1'b1;
    event_quiet = bench.busy_state != 0 ? 0 : event_quiet + 1;
    apb_quiet = bench.apb_active ? 0 : apb_quiet + 1;
    if (armed && event_quiet > GRACE_CYCLES && apb_quiet > APB_GRACE_CYCLES) idle_cycles++;
  end

  // No candidate bank is clocked without an event in flight, and no macro
  // at all in idle
  function automatic void macro_edge(bit weight, int number);
    string kind;
    kind = weight ? "weight" : "bank";
    if (weight) weight_edges++;
    else bank_edges++;
    if (armed && event_quiet > GRACE_CYCLES && (!weight || apb_quiet > APB_GRACE_CYCLES)) begin
      idle_edges++;
      bench.error($sformatf("%s macro %0d clocked with no event in flight", kind, number));
    end
  endfunction

  for (genvar m = 0; m < BANK_MACROS; m++) begin : bank
    always @(posedge bench.dut.u_xbar.g_macro[m].u_bank.macro_clk) macro_edge(1'b0, m);
  end

  for (genvar m = 0; m < WEIGHT_MACROS; m++) begin : weight
    always @(posedge bench.dut.u_weight_mem.macro[m].u_sram.macro_clk) macro_edge(1'b1, m);
  end

  final begin
    $display("macro clocks: %0d bank edges, %0d weight edges, %0d idle cycles, %0d edges without an event in flight",
             bank_edges, weight_edges, idle_cycles, idle_edges);
  end

endmodule
