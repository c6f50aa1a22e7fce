=================================================  ========  ======  ====
Step                                               Clock     Cycles  ns  
=================================================  ========  ======  ====
RX MAC, FCS check to FIFO write                    RX clock  6       48  
RX FIFO crossing                                   clk_core  4       44  
Ingress, last word to key                          clk_core  4       44  
Key registers of the arbiter and the front table   clk_core  2       22  
Lookup admission wait, worst                       clk_core  72      800 
Front pipeline F0 to F6                            clk_core  7       78  
Result through the arbiter to ingress              clk_core  3       33  
Arbiter result port register                       clk_core  1       11  
Per-sink queue head to fabric request              clk_core  3       33  
Fabric wait for the first cell to an idle sink     clk_core  48      533 
First cell and read latency                        clk_core  13      144 
Egress start and TX FIFO write                     clk_core  8       89  
TX FIFO crossing                                   clk_tx    4       32  
TX skid buffer                                     clk_tx    1       8   
TX MAC to the first preamble nibble                clk_tx    3       24  
Total without rewrite                                                1945
Profile read beyond the start threshold            clk_core  4       44  
Edit beats ahead of the first word toward the MAC  clk_core  0       0   
Total with rewrite                                                   1990
=================================================  ========  ======  ====
