yosys -import
set unit $::env(UNIT)
set out $::env(OOC_DIR)
set param {}
if {$::env(OOC_PARAM) ne ""} {
  set param [list -G $::env(OOC_PARAM)]
}

# fabric flops stand in for the I/O cells, since an out-of-context run has no pads
read_slang -f flow/rtl.f scripts/ooc/io_cells_fabric.sv --top $unit {*}$param
hierarchy -check -top $unit

# each flop is named after its register before abc renames the wires, so the
# timing report can name the ends of a path. Only cell names change.
synth_ecp5 -nowidelut -top $unit -run begin:map_luts
yosys rename -wire t:TRELLIS_FF
synth_ecp5 -nowidelut -top $unit -run map_luts: -json $out/$unit.json
tee -q -o $out/stat.txt stat
