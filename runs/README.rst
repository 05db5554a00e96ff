========
Runs
========

Each run that decided something is listed below, with a record of its own.
Timing is at the slow corner in the mode ``func`` unless a record says
otherwise. A dash marks a figure that the stage does not give.

===  ===========  =======  =========  ========  =========  =========  =============  ======  =============
Run  Level        Commit   Stage      WNS (ns)  TNS (ns)   Hold (ns)  Overflow       DRC     Area (um2)
===  ===========  =======  =========  ========  =========  =========  =============  ======  =============
R01  tmu_pipe     a6ecc2a  synthesis  +0.09     0          -          -              -       641,565
R02  tmu_pipe     a6ecc2a  placement  +0.932    0          -0.680     -              -       346,841 cells
R03  pegasus_tmu  ca686df  placement  -10.86    -3,211.75  -          -              -       601,379 cells
R04  tmu_pipe     db86287  sign-off   +1.197    0          +0.050     1 edge         0       340,990 cells
R05  tmu_pipe     e02fbf4  sign-off   +1.197    0          +0.050     -              0       340,986 cells
R06  pegasus_tmu  fd9216b  sign-off   +0.216    0          +0.110     20,966 tracks  0       951,061 cells
R07  pegasus_tmu  84a0599  sign-off   +0.118    0          +0.106     20,218 tracks  0       945,079 cells
R08  both         b0ebdcc  sign-off   +0.118    0          +0.106     -              0       945,079 cells
R09  both         6810f14  analysis   -         -          -          -              -       53,173 cells
R10  pegasus_tmu  78faa2b  rtl check  -         -          -          -              -       -
R11  pegasus_tmu  6810f14  placement  -0.990    -196.50    +0.155     -              -       -
R12  pegasus_tmu  5d3fefa  drc        -         -          -          -              16,384  945,079 cells
R13  pegasus_tmu  6810f14  sign-off   +0.026    0          +0.108     -              -       947,853 cells
R14  both         6810f14  sign-off   +0.026    0          +0.036     -              0       947,853 cells
R15  both         762ce29  sign-off   +0.026    0          +0.036     -              0       947,853 cells
R16  pegasus_tmu  b59843b  timing     +0.219    0          +0.107     -              -       43,945 cells
R17  both         b59843b  sign-off   +0.219    0          +0.080     -              0       43,945 cells
R18  both         337041e  ECO        +0.219    0          +0.080     -              0       44,168 cells
R19  both         6382254  ECO        +0.219    0          +0.080     -              0       44,168 cells
R20  both         6ddfeb1  spares     +0.217    0          +0.080     -              0       44,734 cells
R21  both         da258da  spares     +0.217    0          +0.080     -              0       44,734 cells
R22  both         a6a397f  spares     +0.217    0          +0.080     -              0       44,734 cells
R23  both         9b55dcd  metal ECO  +0.217    0          +0.080     -              0       44,734 cells
R24  both         9b55dcd  metal ECO  +0.217    0          +0.080     -              0       44,734 cells
R25  both         37873d6  fold       -         -          -          -              -       -
R26  pegasus_tmu  8e8b015  flow       +0.132    0          +0.094     -              -       46,503 cells
R27  both         25b5680  sign-off   +0.212    0          +0.007     -              0       47,581 cells
R28  both         ea83128  sign-off   +0.212     0          +0.007     -              0       47,582 cells
R29  pegasus_tmu  d2c25d5  flow       +0.128    0          +0.089     -              -       43,274 cells
R30  both         d2c25d5  sign-off   +0.197    0          +0.083     -              0       44,327 cells
R31  both         e08823b  sign-off   +0.107    0          +0.092     -              0       44,305 cells
R32  both         76af7ce  sign-off   +0.107    0          +0.092     -              0       44,305 cells
===  ===========  =======  =========  ========  =========  =========  =============  ======  =============

``signoff.csv`` is written by the sign-off command's ``--record`` option and
holds the figures of the last recorded whole run of each level. R01 is the
width-2 synthesis, and R02 the width-4 placement made before the
width was set. From R18 on, the top's figures are those of the ECO'd top of
release 1.2, whose stage column reads ECO, from R20 on those of release
1.3's top with spare cells, whose stage column reads spares, and from R23 on
those of release 1.4's top after the metal-only ECO, whose stage column
reads metal ECO. R23 was a working build over commits 63d1143 to 9b55dcd,
whose last state the clean build R24 repeated. From R26 on, the figures
are those of release 2.0 at 150 MHz; R25 is the proof of the folded RTL,
R26 the working builds of the 150 MHz layout, whose row gives its last
flow figures, and R27 and R28 the release runs, the first of which failed
one antenna rule at the top. From R29 on, the figures are those of release
2.1: R29 the working builds of the west spine and of hold in both modes,
whose row gives its last flow figures over both modes, and R30 the release
run. R31 holds release 2.2's working builds of the top with the
AHB-Lite slave's mend and its first release run, which stopped on the
fold proof, and R32 the clean release run of the same layouts.

The overflow of the top's global route counts tracks over the reserved
capacity, on edges where the router still reports free tracks.
