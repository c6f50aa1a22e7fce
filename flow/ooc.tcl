yosys -import
set unit $::env(UNIT)
set out build/ooc/$unit

# fabric flops stand in for the I/O cells, since an out-of-context run has no pads
read_slang -f flow/rtl.f scripts/ooc/io_cells_fabric.sv --top $unit
hierarchy -check -top $unit

synth_ecp5 -nowidelut -top $unit -json $out/$unit.json
tee -q -o $out/stat.txt stat
