// Values that the testbench hands to the monitor's behavioural model.
package procmon_stim_pkg;

  logic alarm = 1'b0;                    // over-temperature alarm, asynchronous
  logic [11:0] code_for_select [8] = '{12'h101, 12'h212, 12'h323, 12'h434, 12'h545, 12'h656, 12'h767, 12'h878};
  int conversion_cycles = 6;             // pclk cycles from start to done

endpackage
