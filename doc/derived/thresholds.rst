=================  ================  ==================  ===================
Candidate buckets  Slots per bucket  Load threshold (%)  Held of 65536 slots
=================  ================  ==================  ===================
2                  2                 89.7012             58787              
2                  4                 98.0370             64250              
2                  8                 99.7853             65395              
3                  4                 99.9253             65487              
3                  8                 99.9992             65535              
=================  ================  ==================  ===================
