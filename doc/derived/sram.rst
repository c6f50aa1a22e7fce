========================================  ===========  ===========  ========  =========
Traffic                                   M entries/s  Cycles each  Mcycle/s  Share (%)
========================================  ===========  ===========  ========  =========
Probe reads, every miss a hit in tuple 8  1.87         8            14.96     12.0     
Agent writes, one per batch               1.42         12           17.05     13.6     
Total                                                               32.01     25.6     
========================================  ===========  ===========  ========  =========
