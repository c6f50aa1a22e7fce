======  =============  ==============  ==============  ==============
Port    Frame (bytes)  Excess words/s  Queue full (s)  First drop (s)
======  =============  ==============  ==============  ==============
0 to 3  64             2679            0.56            0.75          
0 to 3  512            3055            0.49            0.64          
0 to 3  1518           3105            0.48            0.59          
4       64             2679            0.29            0.47          
4       512            3055            0.25            0.40          
4       1518           3105            0.25            0.35          
======  =============  ==============  ==============  ==============
