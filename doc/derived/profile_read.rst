=======================================  =========  ==================
Event                                    Port free  Port busy 3 cycles
=======================================  =========  ==================
Header word written to the output queue  0          0                 
Header word read                         1          1                 
Header word in egress                    4          4                 
Profile request                          5          5                 
Request in the table's input register    6          6                 
Read granted                             6          9                 
Profile words answered                   9, 10      12, 13            
Whole profile in egress                  10         13                
Data word 7 written                      7          7                 
Threshold reached, frame may start       9          9                 
First edit beat read                     10         13                
Cycles the profile read adds             1          4                 
=======================================  =========  ==================
