==========================  ================
Case at full occupancy      SRAM entry reads
==========================  ================
False candidate, one probe  0.0625          
Full miss over 8 tuples     0.500           
Hit in tuple 8              1.496           
==========================  ================
