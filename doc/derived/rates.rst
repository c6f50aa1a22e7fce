================  ===========  ============  ===============  ========================
Received (bytes)  Operation    Sent (bytes)  Mframe/s a port  Fabric Mword/s (5 ports)
================  ===========  ============  ===============  ========================
64                none         64            1.488            66.96                   
64                push         68            1.420            63.92                   
64                pop, padded  64            1.488            66.96                   
68                pop          64            1.488            66.96                   
1518              push         1522          0.081            77.42                   
================  ===========  ============  ===============  ========================
