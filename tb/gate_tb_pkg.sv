// Stands in for the testbench package in gate-level checks, where the SRAM model's access log is not read.
package d2c_tb_pkg;

  function automatic int strip_macro(string path);
    return -1;
  endfunction

  function automatic void strip_access(int index, bit write, int address);
  endfunction

endpackage
