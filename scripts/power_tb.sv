`timescale 1ns/1ps

module power_tb;

  npf_tb tb ();

  // Windows are printed as "power window KIND START_PS END_PS CYCLES", KIND being power (the
  // standard-cell sums) or sram (enable and access counts). The dump covers them all.
  localparam int ONE_SLICE_SETTLE_CYCLES = 500;

  string test_name = "workload";
  string dump_file = "";
  longint cycle = 0;

  always @(posedge tb.clk) begin
    cycle++;
  end

  task automatic start_dump();
    if (dump_file != "") begin
      $dumpfile(dump_file);
      $dumpvars(0, tb.dut);
    end
    $display("power dump from %0d ps", longint'($realtime / 1ps));
  endtask

  // one clock period after the last window, so that the window's own end is still recorded
  task automatic stop_dump();
    @(posedge tb.clk);
    @(negedge tb.clk);
    if (dump_file != "") begin
      $dumpflush;
      $dumpoff;
    end
    $display("power dump to %0d ps", longint'($realtime / 1ps));
  endtask

  task automatic print_window(string kind, realtime start, longint start_cycle);
    $display("power window %s %0d %0d %0d", kind, longint'(start / 1ps), longint'($realtime / 1ps),
             cycle - start_cycle);
  endtask

  task automatic mark(output realtime start, output longint start_cycle);
    start = $realtime;
    start_cycle = cycle;
  endtask

  initial begin
    realtime power_start, sram_start;
    longint power_cycle, sram_cycle;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("power_vcd=%s", dump_file));
    case (test_name)

      // full load: the testbench's throughput window
      "workload": begin
        wait (tb.window_open);
        start_dump();
        mark(power_start, power_cycle);
        wait (!tb.window_open);
        print_window("power", power_start, power_cycle);
        print_window("sram", power_start, power_cycle);
        stop_dump();
      end

      // idle: both armed spells of the SRAM watch, power over the first
      "idle": begin
        wait (npf_tb_pkg::sram_watch_armed);
        start_dump();
        mark(power_start, power_cycle);
        wait (!npf_tb_pkg::sram_watch_armed);
        print_window("power", power_start, power_cycle);
        print_window("sram", power_start, power_cycle);
        wait (npf_tb_pkg::sram_watch_armed);
        mark(sram_start, sram_cycle);
        wait (!npf_tb_pkg::sram_watch_armed);
        print_window("sram", sram_start, sram_cycle);
        stop_dump();
      end

      // one slice: power once its rays have settled, until its traffic stops
      "one_slice": begin
        wait (npf_tb_pkg::sram_watch_armed);
        start_dump();
        mark(sram_start, sram_cycle);
        wait (int'(tb.traffic) != 0);
        repeat (ONE_SLICE_SETTLE_CYCLES) @(negedge tb.clk);
        mark(power_start, power_cycle);
        wait (int'(tb.traffic) == 0);
        print_window("power", power_start, power_cycle);
        wait (!npf_tb_pkg::sram_watch_armed);
        print_window("sram", sram_start, sram_cycle);
        stop_dump();
      end

      default: begin
        $display("power: no windows for test %s", test_name);
      end
    endcase
  end

endmodule
