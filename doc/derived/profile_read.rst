=======================================  =========  ==================
Event                                    Port free  Port busy 3 cycles
=======================================  =========  ==================
Header word written to the output queue  0          0                 
Header word read                         1          1                 
Header word in egress                    3          3                 
Profile request                          4          4                 
Request in the table's input register    5          5                 
Read granted                             5          8                 
Profile words answered                   8, 9       11, 12            
Whole profile in egress                  10         13                
Data word 7 written                      7          7                 
Threshold reached, frame may start       9          9                 
First edit beat read                     10         13                
Cycles the profile read adds             1          4                 
=======================================  =========  ==================
