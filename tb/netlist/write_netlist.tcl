yosys -import

read_json $::env(NETLIST_JSON)
delete {t:$scopeinfo}

# the DDR models of tb/prims take no GSR parameter, and the design never pulses GSR
setparam -unset GSR t:IDDRX1F t:ODDRX1F

# Verilator takes a top-level tristate only in the form of the BB model
chtype -set BB t:TRELLIS_IO r:DIR=BIDIR
setparam -unset DIR t:BB
select -assert-none t:TRELLIS_IO

# the PLL and USRMCLK models register their own names with the harness, so
# they get plain instance names in place of flattened escaped ones
yosys rename -hide t:EHXPLLL t:USRMCLK
yosys rename -enumerate -pattern netlist_pll_% t:EHXPLLL
yosys rename -enumerate -pattern netlist_usrmclk_% t:USRMCLK

write_verilog -noattr $::env(NETLIST_VERILOG)
