==========================================  ================  =====  ========
Point of the fill                           Installs offered  Held   Fill (%)
==========================================  ================  =====  ========
First refusal                               64232             64231  98.01   
Refusals reach 1 % of the installs offered  66029             65368  99.74   
65536 offered                               65536             65291  99.63   
==========================================  ================  =====  ========
