row,LUTs,DP16KD
RGMII MAC,5972,10
parser and input buffer,9646,10
lookup arbiter,881,0
front table,4015,84
megaflow engine,8409,32
install manager,3721,16
SRAM controller,599,0
egress,5077,30
fabric,743,0
host control,6885,11
supervisor,1652,0
