Runs
====

One row for each run that decided something. Slack is at the slow corner
with 5% OCV and the locked uncertainties, on placement-estimated parasitics
unless the stage says otherwise. Area is standard-cell area.

============= ============== ========== ========= ======= ======== ========== ====== ============ ============
run           level          stage      WNS (ns)  TNS     hold     overflow   DRC    area (um2)   record
============= ============== ========== ========= ======= ======== ========== ====== ============ ============
trial-1       fit_engine     synthesis  -0.54     \-      \-       \-         \-     0.212e6      trial.rst
trial-2       fit_engine     placement  +0.074    0.000   +0.168   \-         \-     249,643      trial.rst
trial-3       chinook_acq    synthesis  \-        \-      \-       \-         \-     \-           trial.rst
trial-4       fit_engine     placement  -0.042    -0.042  +0.169   \-         \-     253,575      trial.rst
trial-5       chinook_acq    placement  -4.130    -77.88  -0.742   \-         \-     438,022      trial.rst
first-1       fit_engine     sign-off   -0.490    -6.43   +0.105   0          0      261,030      first_pass.rst
first-2       fit_engine     sign-off   -0.855    -17.13  +0.092   0          0      262,000      first_pass.rst
first-3       chinook_acq    clock tree -3.875    -204.5  +0.050   \-         \-     \-           first_pass.rst
first-4       fit_engine     sign-off   +0.533    0.000   +0.103   0          0      265,746      first_pass.rst
first-5       fit_engine     sign-off   +0.533    0.000   +0.103   0          0      265,746      first_pass.rst
first-6       chinook_acq    clock tree -0.651    -26.30  +0.050   \-         \-     \-           first_pass.rst
second-1      chinook_acq    GRT        -0.27     \-      \-       0          \-     \-           second_pass.rst
second-2      fit_engine     sign-off   +0.399    0.000   +0.109   0          0      265,296      second_pass.rst
second-3      chinook_acq    sign-off   -8.277    -109.8  -0.620   0          1,385  \-           second_pass.rst
third-1       chinook_acq    GRT        -1.69     -127.7  -0.24    0          \-     \-           third_pass.rst
third-2       chinook_acq    sign-off   -0.951    -2.70   -0.042   0          132    \-           third_pass.rst
fourth-1      chinook_acq    GRT        -2.51     \-      \-       0          \-     \-           fourth_pass.rst
fourth-2      chinook_acq    placement  -0.297    -12.93  \-       \-         \-     \-           fourth_pass.rst
fourth-2      chinook_acq    GRT        -1.37     -84.57  -0.40    0          405    \-           fourth_pass.rst
fourth-3      chinook_acq    DRT        \-        \-      \-       0          418    \-           fourth_pass.rst
fifth-0       fit_engine     sign-off   +0.469    0.000   +0.090   0          0      271,119      fifth_pass.rst
fifth-1       chinook_acq    GRT        -0.75     -51.83  -0.14    0          \-     \-           fifth_pass.rst
fifth-2       chinook_acq    clock tree -0.78     -0.78   +0.05    \-         \-     \-           fifth_pass.rst
fifth-3       chinook_acq    GRT        -1.18     -95.3   -1.98    0          \-     \-           fifth_pass.rst
fifth-4       chinook_acq    GRT        -1.80     -115.0  -2.52    0          \-     \-           fifth_pass.rst
fifth-5       chinook_acq    GRT        -1.59     -98.4   -2.63    0          \-     \-           fifth_pass.rst
fifth-6       chinook_acq    GRT        -0.52     -34.42  -0.29    0          \-     \-           fifth_pass.rst
fifth-6       chinook_acq    DRT        \-        \-      \-       0          258    \-           fifth_pass.rst
sixth-1       chinook_acq    GRT        -1.18     \-      -0.62    1          \-     \-           sixth_pass.rst
sixth-2       chinook_acq    GRT        \-        \-      -3.36    0          \-     \-           sixth_pass.rst
sixth-3       chinook_acq    GRT        -6.56     \-      \-       0          \-     \-           sixth_pass.rst
sixth-4       chinook_acq    GRT        -5.30     -82.53  -3.03    0          \-     \-           sixth_pass.rst
sixth-4       chinook_acq    DRT        \-        \-      \-       0          293    \-           sixth_pass.rst
sixth-4       chinook_acq    sign-off   -0.029    -0.159  -0.392   0          106    616,453      sixth_pass.rst
seventh-1     chinook_acq    GRT        -0.80     -37.74  -0.21    0          \-     \-           seventh_pass.rst
seventh-1     chinook_acq    sign-off   -0.081    -0.382  -0.005   0          2      611,231      seventh_pass.rst
seventh-2     chinook_acq    GRT        -1.26     -158.3  -0.81    0          \-     \-           seventh_pass.rst
seventh-2     chinook_acq    sign-off   -0.342    -6.416  -0.009   0          0      624,371      seventh_pass.rst
seventh-3     chinook_acq    GRT        -1.40     -146.4  -0.23    0          \-     \-           seventh_pass.rst
seventh-3     chinook_acq    sign-off   -0.090    -0.424  -0.024   0          0      605,563      seventh_pass.rst
seventh-4     chinook_acq    GRT        -1.50     -167.1  -0.18    0          \-     \-           seventh_pass.rst
seventh-4     chinook_acq    sign-off   -0.301    -1.838  -0.106   0          0      614,584      seventh_pass.rst
eighth-1      chinook_acq    sign-off   -0.179    -0.247  +0.061   0          0      616,464      eighth_pass.rst
eighth-2      chinook_acq    sign-off   -0.040    -0.040  +0.048   0          0      616,709      eighth_pass.rst
eighth-3      chinook_acq    ECO        +0.047    0.000   -0.001   \-         0      \-           eighth_pass.rst
eighth-4      fit_engine     sign-off   +0.469    0.000   +0.090   0          0      271,119      eighth_pass.rst
eighth-4      chinook_acq    sign-off   -0.013    -0.023  +0.064   0          0      616,745      eighth_pass.rst
eighth-5      chinook_acq    sign-off   -0.022    -0.022  +0.063   0          0      616,718      eighth_pass.rst
ninth-1       chinook_acq    sign-off   -0.039    -0.039  +0.044   0          0      616,940      ninth_pass.rst
ninth-2       chinook_acq    sign-off   -0.098    -0.098  +0.049   0          0      616,630      ninth_pass.rst
ninth-3       chinook_acq    ECO        -0.102    -0.102  +0.033   \-         0      \-           ninth_pass.rst
ninth-4       chinook_acq    ECO        -0.309    -1.389  +0.046   \-         0      \-           ninth_pass.rst
ninth-5       fit_engine     sign-off   +0.469    0.000   +0.090   0          0      271,119      ninth_pass.rst
ninth-5       chinook_acq    sign-off   -0.039    -0.053  +0.044   0          0      616,945      ninth_pass.rst
tenth-1       chinook_acq    sign-off   +0.030    0.000   +0.025   0          0      616,793      tenth_pass.rst
tenth-2       fit_engine     sign-off   +0.469    0.000   +0.090   0          0      271,119      tenth_pass.rst
tenth-2       chinook_acq    sign-off   +0.030    0.000   +0.025   0          0      616,793      tenth_pass.rst
eleventh-0    fit_engine     sign-off   +0.313    0.000   +0.062   0          0      271,119      eleventh_pass.rst
eleventh-0    chinook_acq    sign-off   -0.129    -0.510  -0.015   0          0      616,793      eleventh_pass.rst
eleventh-1    chinook_acq    sign-off   -0.173    -2.298  -0.110   0          0      613,456      eleventh_pass.rst
eleventh-2    fit_engine     sign-off   +0.313    0.000   +0.062   0          0      271,119      eleventh_pass.rst
eleventh-2    chinook_acq    sign-off   -1.408    -56.09  -0.091   0          0      623,021      eleventh_pass.rst
twelfth-0     chinook_acq    sign-off   -1.354    -52.24  -0.499   0          0      623,854      twelfth_pass.rst
twelfth-1     fit_engine     sign-off   +0.313    0.000   +0.062   0          0      271,119      twelfth_pass.rst
twelfth-1     chinook_acq    ECO        +0.023    0.000   -0.061   2          0      \-           twelfth_pass.rst
thirteenth-0  chinook_acq    sign-off   +0.057    0.000   -0.033   2          5,323  578,157      thirteenth_pass.rst
thirteenth-1  fit_engine     sign-off   +0.313    0.000   +0.062   0          0      271,119      thirteenth_pass.rst
thirteenth-1  chinook_acq    sign-off   +0.061    0.000   -0.027   2          0      578,100      thirteenth_pass.rst
thirteenth-3  chinook_acq    sign-off   +0.045    0.000   -0.024   2          0      578,003      thirteenth_pass.rst
thirteenth-2  fit_engine     sign-off   +0.313    0.000   +0.062   0          0      271,119      thirteenth_pass.rst
thirteenth-2  chinook_acq    sign-off   +0.023    0.000   -0.530   0          0      584,257      thirteenth_pass.rst
thirteenth-4  chinook_acq    sign-off   -0.322    -0.322  \-       0          \-     \-           thirteenth_pass.rst
fourteenth-2  fit_engine     sign-off   +0.313    0.000   +0.062   0          0      271,119      fourteenth_pass.rst
fourteenth-2  chinook_acq    sign-off   +0.030    0.000   +0.006   0          0      581,980      fourteenth_pass.rst
fourteenth-3  fit_engine     sign-off   +0.313    0.000   +0.062   0          0      271,119      fourteenth_pass.rst
fourteenth-3  chinook_acq    sign-off   +0.030    0.000   +0.006   0          0      582,027      fourteenth_pass.rst
fifteenth-2   chinook_acq    sign-off   -0.019    -0.019  \-       0          \-     \-           fifteenth_pass.rst
fifteenth-7   chinook_acq    sign-off   -0.088    -0.088  +0.006   0          1,204  582,027      fifteenth_pass.rst
fifteenth-9   chinook_acq    sign-off   +0.030    0.000   +0.006   0          \-     \-           fifteenth_pass.rst
fifteenth-10  fit_engine     sign-off   +0.313    0.000   +0.062   0          0      271,119      fifteenth_pass.rst
fifteenth-10  chinook_acq    sign-off   +0.030    0.000   +0.006   0          0      582,027      fifteenth_pass.rst
sixteenth-2   chinook_acq    ECO DRT    \-        \-      \-       0          0      \-           sixteenth_pass.rst
sixteenth-3   chinook_acq    ECO DRT    \-        \-      \-       0          0      \-           sixteenth_pass.rst
sixteenth-4   fit_engine     sign-off   +0.313    0.000   +0.062   0          0      271,119      sixteenth_pass.rst
sixteenth-4   chinook_acq    sign-off   +0.030    0.000   +0.006   0          0      582,027      sixteenth_pass.rst
seventeenth-1 fit_engine     sign-off   +0.313    0.000   +0.062   0          0      271,119      seventeenth_pass.rst
seventeenth-1 chinook_acq    GRT        \-        \-      \-       \-         \-     \-           seventeenth_pass.rst
seventeenth-3 chinook_acq    GRT        -0.78     \-      -0.95    2          \-     \-           seventeenth_pass.rst
seventeenth-3 chinook_acq    DRT        \-        \-      \-       \-         14     \-           seventeenth_pass.rst
seventeenth-5 chinook_acq    ECO DRT    \-        \-      \-       \-         216    \-           seventeenth_pass.rst
============= ============== ========== ========= ======= ======== ========== ====== ============ ============

trial-1 is the unit estimate of the engine RTL (Yosys and OpenSTA, no wires,
no buffering of the Booth digit flops). Sign-off rows are the command's own
figures on extracted parasitics, setup at the slow corner and hold at the
fast corner. first-3 is the chip after its first clock tree, timed by the
flow's per-mode check on estimated parasitics. second-1 is the last of the
chip's floorplan trials (v5 in ``second_pass.rst``): its slack is the clock
tree stage's own, and its overflow is global routing's at the end of the
stage.
third-1 is the trial v9r in ``third_pass.rst``, timed by the global routing stage on the
global routes' parasitics.
fourth-1 is timed on global routes made again from the stage's database, since the stage's own
report (-7.81 ns) read routes that the removal of rebuffer chains had left in pieces. fourth-2's
DRC is the detailed router's count after ten of its rounds, when the run was stopped, and
fourth-3's after 13 of its 16 rounds, when it was stopped too. Both had routing blockages over
the SRAMs that the committed flow leaves out.
fifth-0 is the engine rebuilt with its spare cells, signed off as a whole. fifth-1 is the
floorplan trial, timed by the global routing stage's own report. fifth-3 to fifth-5 give the
setup slack that the global routing stage's setup repair left and the hold slack that its hold
repair then started from; fifth-2 and fifth-3 were stopped in that hold repair, and fifth-4 and
fifth-5 were left for fifth-6. fifth-6's GRT row is the global routing stage's own report at
its end, and its DRT row the detailed router's count after 13 of its 16 rounds, when the pass
was committed.
sixth-1 is timed on global routes made again from the stage's database; its stage report read
the placement estimate (-0.62 ns), since antenna repair had left it no routes to time. sixth-2
and sixth-3 were stopped in the global routing stage and give the hold and the setup that its
repairs started from. sixth-4's GRT row is the stage's own report at its end. sixth-4's DRT row is the router's count after
its ten rounds, the antenna diodes and three rounds more, and its sign-off row the command's
own figures (setup and its TNS at the host link outputs, hold -0.684 ns at slow; the DRC
column the routing check's count, with 24 shorts besides).
The seventh pass's GRT rows are the global routing stage's own report at its end. Its sign-off
rows are the whole run's own figures: setup is the worst of the run (seventh-1 and seventh-3 at
the host link outputs, seventh-2 and seventh-4 inside copy B) with that check's TNS, hold the
worst at any corner (one shift path at fast in each), and the DRC column the routing check's
count. seventh-2 had no ECO; seventh-1 had none either and was built from sixth-4's placement.
The eighth pass's runs start from seventh-4's routed chip and run its ECO stage and the stages
after it, apart from eighth-4, a clean ``make signoff`` whose chip came out the same as
seventh-4 up to the detailed route. Their sign-off rows are the whole run's own figures (setup
the worst of the run with that check's TNS: eighth-4 at the host link outputs, the others in
copy B; eighth-4's chip row is its second sign-off run, after two emptied pending rows were
removed). eighth-3 is the ECO stage's own extraction after its route; it was not signed off.
The ninth pass's runs ninth-1 to ninth-4 start from seventh-4's routed chip as the eighth pass's
do. Their sign-off rows are the whole run's own figures, setup the worst inside the chip with
that check's TNS; their area is sign-off's cell area. ninth-3 and ninth-4 are the ECO stage's own
extraction after a routed pass (ninth-3 on sign-off's Liberty, ninth-4 on the kit's, whose
figures read about 0.2 ns worse than sign-off's on copy B); neither was signed off. ninth-5
is the pass's ``make signoff``, whose chip ECO and later stages were made again in its tree
(``ninth_pass.rst``); its chip row gives setup TNS over both setup checks in func.
The tenth pass's trial tenth-1 starts from seventh-4's routed chip and runs the ECO stage, with
its last changes, and the stages after it; tenth-2 is the pass's ``make signoff`` on a fresh
clone, in one run, whose chip came out byte for byte as tenth-1's. Their chip rows are the whole
run's own figures: setup at spi_miso in shift, hold at the host link outputs at the slow corner
(+0.044 ns at fast, in shift). tenth-1's sign-off failed only on a pending row with nothing left
under it, which was then removed; tenth-2's passed (``tenth_pass.rst``).
The eleventh pass reads the kit's standard-cell Liberty (revision 0.1.4) at sign-off.
eleventh-0 is sign-off with those corners on run tenth-2's build; eleventh-1 is the chip from
tenth-2's netlist with the histogram banks in columns, in a copy of the tree. Their chip rows
give the whole run's worst setup and hold, both at the host link outputs at slow in eleventh-1,
whose setup inside the chip was +0.155 ns. eleventh-2 is the pass's ``make signoff`` on a fresh
clone; its chip row gives setup in the frame FIFO and hold in shift at fast
(``eleventh_pass.rst``).
The twelfth pass is the third attempt on that revision. twelfth-0 is the ECO stage and the stages
after it on eleventh-2's routed chip, with the ECO's new rules but the fanout buffers' removal and
the link leaves' sizing;
its chip row gives setup in the frame FIFO and hold in shift at typical.
twelfth-1 is the pass's ``make signoff`` on a fresh clone, whose chip stopped in its ECO stage;
its chip row is the ECO's own view after its route, before its repairs on the route, with the
two units of global routing overflow that the stage named and passed on (``twelfth_pass.rst``).
The thirteenth pass is the fourth attempt. thirteenth-0 is the twelfth pass's ECO and the stages
after it on twelfth-1's routed chip, with the engine checked flat inside the chip (its DRC count
is the chip's TopMetal2 fill meeting the engine's); thirteenth-3 is the ECO of ``e1d5c05`` less
its last repairs on thirteenth-1's routed chip. thirteenth-1 and thirteenth-2 are ``make
signoff`` runs on fresh clones, thirteenth-2's chip ECO started again with ``e1d5c05``;
thirteenth-4 is ``make signoff`` on a copy of thirteenth-2's build with the ECO of ``5a24f27``,
whose chip row gives setup at one template row bit (its hold passed in every mode; its DRC and
area had not been reported when it was recorded); the others'
chip rows give setup at the host link outputs and the worst hold: at the link outputs at slow in
thirteenth-1, in shift at fast in thirteenth-2. The overflow column of thirteenth-0, -1 and -3
is the two units at ``u_hist_b_2``'s A_BIST_BM[0] that global routing passed on
(``thirteenth_pass.rst``).
The fifteenth pass makes release 1.2 as a metal-only ECO on release 1.1's chip database. Its
trials ran the ECO on run fourteenth-3's database with sign-off on the result in a tree of its
own: fifteenth-2's sign-off was stopped once slack, electrical and ``frozen`` had failed, before
its DRC and LVS ended; fifteenth-7's judged the engine flat, for want of an engine run in that
tree, and its DRC count is the chip's TopMetal2 fill within 3 um of the engines' TopMetal2;
fifteenth-9's ran slack, electrical, ``frozen`` and equivalence only. Their overflow is the ECO's
global route of the changed nets, which stops the ECO on any overflow. fifteenth-10
is the pass's ``make signoff`` on a fresh clone, whose chip rows are release 1.2's
(``fifteenth_pass.rst``).
The sixteenth pass makes release 1.2.1 as a second metal-only ECO, on release 1.2's chip
database. Its trials ran the ECO alone: sixteenth-2's route had no violation and one antenna
violation at a flop's ``D`` pin (the ECO stops on it), sixteenth-3's neither. sixteenth-4 is the
pass's ``make signoff``, whose chip rows are release 1.2.1's (``sixteenth_pass.rst``).
The seventeenth pass lays the base out again for release 1.2.2. seventeenth-1's engine row is
``signoff run`` of the engine alone on that run's build; its chip stopped in global routing
(GRT-0228), as did seventeenth-2's. seventeenth-3's chip rows are global routing's own estimate
with the two units of overflow that it passed on, and the detailed route after its antenna
rounds; its ECO stage stopped with DRT-1231. seventeenth-5's row is its ECO route's count after ten
iterations, when the route was not converging and the run was stopped (``seventeenth_pass.rst``).
