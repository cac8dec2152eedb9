// Stuck cells for the SRAM model, and the bench's clock, reset and dump state that its checks read
`timescale 1ns / 1ps

package sram_fault_pkg;

  // One cell per macro, macros numbered 0 to 23 as in the MBIST data register. A cell works for its first
  // fault_delay accesses after the last inject or clear, then stays stuck for fault_span accesses (0 for
  // good), so that a fault can be placed where only one March element reads it.
  bit fault_on      [24] = '{default: 1'b0};
  int fault_address [24] = '{default: 0};
  int fault_bit     [24] = '{default: 0};
  bit fault_value   [24] = '{default: 1'b0};
  int fault_delay   [24] = '{default: 0};
  int fault_span    [24] = '{default: 0};
  int fault_epoch = 0;

  // Core clock level, set by the bench just before each edge it drives. A bench that leaves
  // core_clock_driven clear gets no clock or access checks, and one that leaves march_checked clear no
  // March C- check: in scan shift and capture the macros' pins take whatever the chains hold.
  bit core_clock_driven = 1'b0;
  bit core_clock = 1'b0;
  bit march_checked = 1'b0;

  // Core reset and dump as the bench drives and sees them
  bit      core_reset_low = 1'b0;
  realtime core_reset_fall = 0.0;
  bit      dump_running = 1'b0;

  // Accesses at the latest macro clock edge, over all macros
  realtime access_time = -1.0;
  int      access_count = 0;

  function automatic void inject(int macro, int address, int bit_index, bit value, int delay = 0, int span = 0);
    fault_on[macro] = 1'b1;
    fault_address[macro] = address;
    fault_bit[macro] = bit_index;
    fault_value[macro] = value;
    fault_delay[macro] = delay;
    fault_span[macro] = span;
    fault_epoch++;
  endfunction

  function automatic void clear();
    fault_on = '{default: 1'b0};
    fault_epoch++;
  endfunction

endpackage
