// =============================================================================
// scan_cells.v : models for layout-only cells of the routed netlist
// =============================================================================
`timescale 1ns/10ps

// The kit gives its bond pad no Verilog view, so it is modelled as a bare pin.
module bondpad_70x70 (pad);
  inout pad;
endmodule
