=========
Flow runs
=========

Every run of the partition and top flows that decided something is listed
below, oldest first. Timing is at the slow corner with the long-life grade,
scan flops, clock gates and ideal clocks, and the figures after synthesis
come from placement wire estimates. Hold is read against ideal clocks. The
top's first runs rest on the planned partition outline and its budget view,
and from top-03 on the partition's own abstract and timing views. From the
tree on, hold is read at the fast corner with propagated clocks, and the
routed runs are extracted.

========================  ===========  ==================  ========  ====  =========  ========  ===  ==========
Run                       Commit       Stage reached       WNS (ns)  TNS   Hold (ns)  Overflow  DRC  Area (um2)
========================  ===========  ==================  ========  ====  =========  ========  ===  ==========
partition-01-synthesis    uncommitted  synthesis           +0.19     0.00  n/a        n/a       n/a  910,896
partition-02-placement    uncommitted  detailed placement  +0.47     0.00  -0.69      0         n/a  827,094
partition-03-outline      uncommitted  detailed placement  +0.52     0.00  -0.69      0         n/a  820,875
partition-04-reset-tree   uncommitted  detailed placement  +0.58     0.00  -0.69      0         n/a  820,775
partition-05-grid         uncommitted  detailed placement  +0.53     0.00  -0.69      0         n/a  822,025
partition-06-tree         uncommitted  clock tree          +0.59     0.00  +0.10      n/a       n/a  834,063
partition-07-route        uncommitted  GDS and views       +0.50     0.00  +0.11      0         0    840,356
partition-08-signoff      uncommitted  sign-off run        +0.44     0.00  +0.09      0         0    840,356
partition-09-taps         uncommitted  GDS and views       +0.41     0.00  +0.09      0         0    839,871
partition-10-signoff      1c687d8      sign-off run        +0.33     0.00  +0.08      0         0    839,871
top-01-boundary           uncommitted  detailed placement  +0.32     0.00  -0.58      n/a       n/a  7,266,192
top-03-tree               uncommitted  repair after tree   +0.28     0.00  +0.10      n/a       n/a  6,787,027
top-04-route              uncommitted  GDS                 +0.34     0.00  +0.10      0         0    6,811,674
top-05-signoff            uncommitted  sign-off run        +0.43     0.00  +0.09      0         0    6,805,291
========================  ===========  ==================  ========  ====  =========  ========  ===  ==========
