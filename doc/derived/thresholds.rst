================  ==================  ===================
Slots per bucket  Load threshold (%)  Held of 65536 slots
================  ==================  ===================
2                 89.701              58787              
4                 98.037              64250              
8                 99.785              65395              
================  ==================  ===================
