=======================================================  =====
Quantity                                                 Value
=======================================================  =====
Words free in the main queue of port 4                   768  
Minimum control frames (9 words each)                    85   
Full record frames (31 records, 191 words each)          4    
Records in full record frames                            124  
Minimum frames a second when the card is 200 ppm faster  298  
=======================================================  =====
