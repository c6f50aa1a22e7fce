==================================  ==========  ====================  ====================  ============  =======
Frame                               Cover (ns)  Refill, 4 sinks (ns)  Refill, 5 sinks (ns)  Latency (ns)  Result 
==================================  ==========  ====================  ====================  ============  =======
No rewrite                          512         411                   511                   1945          met    
Addresses or modify                 512         400                   500                   1990          met    
Push                                544         400                   500                   1990          met    
Pop                                 480         400                   500                   1990          not met
Pop, first edit beat held 3 cycles  480         378                   478                   1990          met    
Pop, cfg_start_words 8              544         411                   511                   2479          not met
==================================  ==========  ====================  ====================  ============  =======
