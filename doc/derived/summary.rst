========================================================================  ===========================  =======================  =============
Figure                                                                    Value                        Limit                    Result       
========================================================================  ===========================  =======================  =============
Peak fabric load                                                          77.67 Mword/s at 1517 bytes  90 Mword/s               met          
Idle bus cycles between cells of different sinks                          0                                                     info         
Peak with one idle cycle per cell                                         87.68 M/s at 1477 bytes      90 M/s                   met          
Front pipeline, lookups and installs                                      38.51 Mcycle/s               90 Mcycle/s              met          
Sweep pass of 4K slots at full load                                       0.32 ms                                               info         
SRAM cycles at the megaflow bar                                           32.01 Mcycle/s               125 Mcycle/s             met          
SRAM probe reads against 70 % efficiency                                  12.0 %                       70 %                     met          
SRAM entry reads per miss, hit in tuple 8                                 1.50                                                  info         
Fingerprint word pairs read at the megaflow bar                           10.00 M/s                    90 M/s                   met          
Probe without a candidate, unloaded                                       56 ns                                                 info         
Probe round trip with one read, unloaded                                  298 ns                                                info         
Miss capacity with 8 misses in flight                                     9.02 M/s                     1.25 M/s                 met          
Misses in flight needed at the bar                                        1.0                          8                        info         
Worst miss latency at the bar                                             6.75 us                                               info         
Latency, last byte in to first byte out                                   1945 ns                      2000 ns                  met          
Latency with header rewrite                                               1990 ns                      2000 ns                  met          
Wait behind one 1522-byte frame to a busy sink, without per-sink queues   12.2 us                                               info         
Start cover of one cell                                                   512 ns                                                info         
Hungry request at the grant stage, against a second turn of another sink  cycle 13                     cycle 13                 met          
Refill behind the four other egress sinks                                 411 ns                       512 ns                   met          
Refill behind every other sink                                            511 ns                       512 ns                   met          
Hungry supply with five sinks hungry                                      16.36 Mword/s                15.62 Mword/s            met          
Minimum frames to one sink, four other sinks hungry                       500 ns a frame               672 ns                   met          
Minimum frames to one sink, every other sink hungry                       600 ns a frame               672 ns                   met          
Refill of a popped frame behind every other sink, start held 3 cycles     478 ns                       480 ns                   met          
Hold of a popped frame's start that the cover needs                       3 cycles, 1990 ns latency    3 cycles                 met          
Frame lengths that fall behind four hungry sinks                          69-85, 133-138 bytes         none                     not met, open
Frame lengths that fall behind four hungry sinks, popped                  69-89, 133-143, 197 bytes    none                     not met, open
Megaflow latency the ingress buffer covers                                6709 ns                      6745 ns                  not met      
Minimum frames in the ingress buffer                                      32                           32 in the ring           info         
Ingress cycles per minimum frame                                          10                           60.5 cycles              met          
Excess of a fast partner                                                  25 KB/s                                               info         
Line rate of 64-byte frames with a pushed tag                             1.420 Mframe/s               1.488 Mframe/s untagged  info         
Profile reads at line rate                                                7.44 M/s                     45.00 M/s                met          
First data word behind the first edit word at the TX MAC                  6.6 clk_tx cycles            8 clk_tx cycles          met          
Megaflows held at the first refusal                                       65100                        65536                    info         
Megaflows held when 64K are offered                                       65384                        65536                    not met, open
Moves per install up to 64K offered, mean and longest                     2.71, 1002                   1024                     info         
========================================================================  ===========================  =======================  =============
