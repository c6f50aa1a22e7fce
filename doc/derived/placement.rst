==========================================  ================  =====  ========
Point of the fill                           Installs offered  Held   Fill (%)
==========================================  ================  =====  ========
First refusal                               65101             65100  99.33   
Refusals reach 1 % of the installs offered  66069             65408  99.80   
65536 offered                               65536             65384  99.77   
==========================================  ================  =====  ========
