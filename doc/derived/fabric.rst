=============  =====  =====  ==================  =======  ==============
Frame (bytes)  Words  Cells  Mframe/s (5 ports)  Mword/s  Fabric use (%)
=============  =====  =====  ==================  =======  ==============
64             9      1      7.44                66.96    74.4          
65             9      1      7.35                66.18    73.5          
69             10     2      7.02                70.22    78.0          
72             10     2      6.79                67.93    75.5          
73             10     2      6.72                67.20    74.7          
128            17     2      4.22                71.79    79.8          
256            33     4      2.26                74.73    83.0          
512            65     8      1.17                76.36    84.8          
1024           129    16     0.60                77.23    85.8          
1477           186    24     0.42                77.66    86.3          
1500           188    24     0.41                77.30    85.9          
1509           190    24     0.41                77.67    86.3          
1517           191    24     0.41                77.67    86.3          
1518           191    24     0.41                77.62    86.2          
1522           191    24     0.41                77.42    86.0          
=============  =====  =====  ==================  =======  ==============
