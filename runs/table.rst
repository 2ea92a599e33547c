=========
Flow runs
=========

Every run of the partition and top flows that decided something is listed
below, oldest first. Timing is at the slow corner with the long-life grade,
scan flops, clock gates and ideal clocks, and the figures after synthesis
come from placement wire estimates. The commit is the one that holds the
run's scripts and settings. Hold is read against ideal clocks. The
top's first runs rest on the planned partition outline and its budget view,
and from top-03 on the partition's own abstract and timing views. From the
tree on, hold is read at the fast corner with propagated clocks, and the
routed runs are extracted. From power-01-baseline on, the area of a top run
is the sign-off's cell and macro area of the top.

========================  ===========  ==================  ========  ====  =========  ========  ===  ==========
Run                       Commit       Stage reached       WNS (ns)  TNS   Hold (ns)  Overflow  DRC  Area (um2)
========================  ===========  ==================  ========  ====  =========  ========  ===  ==========
partition-01-synthesis    79c8ffc      synthesis           +0.19     0.00  n/a        n/a       n/a  910,896
partition-02-placement    79c8ffc      detailed placement  +0.47     0.00  -0.69      0         n/a  827,094
partition-03-outline      79c8ffc      detailed placement  +0.52     0.00  -0.69      0         n/a  820,875
partition-04-reset-tree   79c8ffc      detailed placement  +0.58     0.00  -0.69      0         n/a  820,775
partition-05-grid         79c8ffc      detailed placement  +0.53     0.00  -0.69      0         n/a  822,025
partition-06-tree         79c8ffc      clock tree          +0.59     0.00  +0.10      n/a       n/a  834,063
partition-07-route        79c8ffc      GDS and views       +0.50     0.00  +0.11      0         0    840,356
partition-08-signoff      33ef3bd      sign-off run        +0.44     0.00  +0.09      0         0    840,356
partition-09-taps         33ef3bd      GDS and views       +0.41     0.00  +0.09      0         0    839,871
partition-10-signoff      1c687d8      sign-off run        +0.33     0.00  +0.08      0         0    839,871
partition-11-signoff      7316032      sign-off run        +0.33     0.00  +0.08      0         0    839,871
partition-12-signoff      71fbcc8      sign-off run        +0.33     0.00  +0.08      0         0    839,871
top-01-boundary           79c8ffc      detailed placement  +0.32     0.00  -0.58      n/a       n/a  7,266,192
top-03-tree               46a25d4      repair after tree   +0.28     0.00  +0.10      n/a       n/a  6,787,027
top-04-route              46a25d4      GDS                 +0.34     0.00  +0.10      0         0    6,811,674
top-05-signoff            46a25d4      sign-off run        +0.43     0.00  +0.09      0         0    6,805,291
top-06-signoff            5d38e56      sign-off run        +0.41     0.00  +0.09      0         0    6,805,291
top-07-closure            e7f67e7      sign-off run        +0.30     0.00  +0.09      0         0    6,796,453
build-01-clean            6d6f491      both sign-offs      +0.30     0.00  +0.09      0         0    6,796,453
top-08-signoff            a65df01      sign-off run        +0.26     0.00  +0.10      0         0    6,812,126
release-1.0               5320e4b      release runs        +0.26     0.00  +0.10      0         0    6,812,126
power-01-baseline         9bd457d      both sign-offs      +0.26     0.00  +0.08      0         0    6,836,532
power-02-gating           2c94854      partition slack     +0.41     0.00  +0.11      0         0    n/a
trees-01-control-nets     14493df      both sign-offs      +0.22     0.00  +0.09      0         0    6,833,070
release-1.1               14493df      release runs        +0.22     0.00  +0.09      0         0    6,833,070
eco-01-reliability-class  268780f      ECO sign-off run    +0.39     0.00  +0.09      0         0    6,833,402
release-1.2               0108497      release runs        +0.39     0.00  +0.09      0         0    6,833,402
timing-01-plan            1125549      release 1.2 at 8.0  -0.11     -1.0  +0.09      n/a       n/a  6,833,402
rtl-01-butterfly          0bd1254      partition slack     +0.08     0.00  +0.08      0         0    n/a
release-2.0               472d7a7      release runs        +0.23     0.00  +0.11      0         0    6,832,805
clock-01-memory-offsets   991d41c      top timing checks   +0.17     0.00  +0.08      0         n/a  6,832,805
spares-01-islands         f59d23b      partition slack     +0.11     0.00  +0.09      0         n/a  n/a
release-2.1               86822c2      release runs        +0.18     0.00  +0.09      0         0    6,847,246
eco-02-hold               ec4e9ef      ECO sign-off run    +0.18     0.00  +0.09      0         0    6,847,246
release-2.2               c198496      release runs        +0.18     0.00  +0.09      0         0    6,847,246
eco-03-sequencer          a83b146      ECO sign-off run    +0.18     0.00  +0.09      0         0    6,847,246
release-2.3               8a97516      release runs        +0.18     0.00  +0.09      0         0    6,847,246
========================  ===========  ==================  ========  ====  =========  ========  ===  ==========

The rows eco-01 and release-1.2 give the ECO top at its worst slack, and
so do eco-02 and release-2.2 for the ECO top of release 2.2, and eco-03
and release-2.3 for that of release 2.3. From
timing-01-plan on, timing is at 8.0 ns. Row timing-01-plan times release
1.2's sign-off netlists and parasitics at 8.0 ns, with the partition's
butterfly as its worst path, and row rtl-01 the partition of commit 0bd1254
at sign-off (``--only slack``). Row clock-01 times release 2.0's layout
with the memory clocks re-balanced (``--only`` timing checks), and row
spares-01 the partition with its final islands (``--only`` power, slack and
clocks). The crossing runs at 7.97 ns and the kit's extra DRC rules are
recorded in runs crossing-01-period, drc-01-extra-rules and
drc-02-extra-rules.

CI (``bash .ci/run``, which runs ``make ci``) was timed on clean clones as
given in the following table. Up to b52a19e each ran on its own cores
while other work used the rest of the machine; the later rows say what ran
beside them.

===========  ======  =========  ============================================
Commit       Cores   Time (s)   Function checks
===========  ======  =========  ============================================
e2c78dc      8       1,092      both levels with coverage and mutants
f1cac48      8       980        both levels with coverage and mutants
268780f      7       1,117      partition and ECO copy with coverage and
                                mutants, frozen top's bench alone
b52a19e      7       1,262      as at 268780f, beside the release runs of
                                release 1.2 on the other cores
915470c      8       1,149      as at 268780f, on idle cores
cb5b5bd      9       1,132      both levels with coverage and mutants, and the
                                crossing runs, beside the release runs of 2.0
e2ffcbf      15      1,141      as at cb5b5bd, the landing run on an idle
                                machine
15f40f3      15      1,152      as at cb5b5bd, on a replaced machine, beside
                                the top's extra DRC (four to five cores)
4f66cab      15      1,071      as at cb5b5bd, on the replaced machine, idle
5c0d3ce      15      1,256      as at cb5b5bd with the spare checks, beside
                                the release runs of 2.1 and the kit's extra
                                DRC runs
09bed33      15      2,055      frozen levels' benches alone, ECO copy with
                                coverage and mutants (865 s), its unit tests
                                and checks, beside two sign-off runs
fa9e4d8      15      1,795      as at 09bed33 with the sweep and unit tests
                                once, beside the release run of rx_top
a83b146      15      1,244      as at fa9e4d8, on the ECO 3 copy, beside a
                                whole sign-off build (make signoff)
40ee5b0      15      1,534      as at a83b146, beside the release runs of
                                rx_top and rx_top_eco3
===========  ======  =========  ============================================
