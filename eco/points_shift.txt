# Points where release 1.3 differs from 1.2 in shift mode, beyond those of points.txt

# With scan_en free, a register's scan input counts too. The ECO wires spare flip-flops that stand on the chains
# of 1.2 already, and their scan inputs, scan enables, clocks and the scan paths from their outputs stay as they
# were, so no register's scan input and no scan output changes. The list is empty, and a scan input that the ECO
# did move shows as an unexpected point.
