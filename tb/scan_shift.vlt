// ============================================================================
// scan_shift.vlt
// Build settings of the scan shift testbench
// ============================================================================

`verilator_config

// The tile is built once as its own model and instanced sixteen times at the
// top. Otherwise the top model holds sixteen copies of the tile code and
// takes several times as long to compile.
hier_block -module "ffe_tile"
