unit,instances,cells,DP16KD
egress,5,914,6
fabric,1,834,0
front_table,1,4471,84
host_ctrl,1,8212,11
ingress,5,2579,2
install_manager,1,3893,16
lookup_arbiter,1,1319,0
megaflow_engine,1,11876,32
