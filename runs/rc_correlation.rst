Estimated against extracted parasitics
======================================

In the best routed run so far, the base variant of a clean flow run of the
current design, the worst setup slack at the slow corner read -0.07 ns after
the repair at global routing, -0.77 ns with the flow's extraction of the
routed database and -1.41 ns at the ECO's input, where the ECO extracts the
same database again. The ECO then added 242 strong buffers. The repair before
detailed routing therefore saw much less load than the wires were given.

This record compares, on that one routed database, the parasitics that the
flow estimates with those it extracts, finds the causes and replaces the
platform's estimate values with values derived from the design's own
extraction.

Method
------

``scripts/rc_correlation.py`` (run by ``openroad -python``) reads the routed
database ``6_1_fill.odb`` with its global routing guides, the slow-corner
libraries and ``constraints/upa.sdc`` in func mode with the tree built, and
times it with each source of parasitics in turn:

* the sign-off-style extraction, made by ``flow/eco_extract.tcl`` on the same
  ``6_1_fill.odb`` (kit's OpenRCX rules, cut resistances of the technology
  LEF, capacitance times 1.12 for the slow corner),
* the flow's extraction ``6_final.spef``,
* ``estimate_parasitics -placement`` and ``-global_routing`` with each layer
  RC file given.

The 200 worst setup endpoints (one path each) are chosen with the sign-off-style
extraction. Their paths hold 702 wire arcs on 532 nets. For these, the script
reports the nets' total capacitance and resistance, the wire delay and slew
from driver to load, and the endpoint slacks. Lengths and vias come from the
detailed routes, the global routes (``report_wire_length``) and a placement
estimate at 1 fF and 1 ohm a micron, which gives each net's Steiner length.
Per-layer values are fitted by least squares over every routed signal net
(88,283 nets) of the nominal extraction. With ``--write`` the script writes
the layer RC file from that fit. Per-net, per-arc and per-endpoint figures go
to ``path_nets.csv``, ``path_arcs.csv`` and ``path_slacks.csv`` in the output
folder. The command::

    openroad -python -no_splash -exit scripts/rc_correlation.py \
      --results <flow results> --signoff-spef <extraction>_slow.spef \
      --out <folder> --rc platform=$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl \
      --rc layer_rc=flow/layer_rc.tcl [--write flow/layer_rc.tcl]

The script stops with a failure when a path net has no parasitics or no
routes in any source. Given the flow's SPEF cut short at 20 MB, it stopped
with ``rc_correlation: FAIL 440 path nets missing from flow extraction``.

The sign-off-style extraction of the base ``6_1_fill.odb`` is, line for line,
the flow's ``6_final.spef`` apart from the header: only ``*C_UNIT 1.12 PF``
differs. The flow's extraction and the sign-off's extraction of a database
differ only by the slow-corner scale. The script's global-route timing with
the platform values gives -0.066 ns, as the flow's global route report did.

Before
------

Path nets of the 200 worst paths, with the platform's ``setRC.tcl``:

=======================  =====  ======  =========  =========  ========  ========
parasitics               C fF   R kohm  wire       worst      path WNS  path TNS
                                        delay ns   slew ns    ns        ns
=======================  =====  ======  =========  =========  ========  ========
sign-off-style extract   21912  167.1   10.77      3.73       -1.407    -70.77
flow's extraction        19564  167.1   9.71       3.36       -0.766    -9.88
placement estimate       11609  142.9   4.97       1.62       +0.420    0.00
global route estimate    15818  139.6   6.74       2.44       -0.066    -0.07
=======================  =====  ======  =========  =========  ========  ========

Endpoint slack of each source less the sign-off-style slack, over the 200
endpoints (positive is optimistic):

=======================  =======  ======  ======  ======  =======  ===============
parasitics               mean ns  10%     median  90%     max      over +0.2 ns
=======================  =======  ======  ======  ======  =======  ===============
flow's extraction        +0.510   +0.107  +0.589  +0.641  +0.741   171
placement estimate       +1.850   +0.636  +1.400  +3.320  +4.219   200
global route estimate    +1.047   +0.178  +1.025  +1.919  +2.533   174
=======================  =======  ======  ======  ======  =======  ===============

Causes
------

Each cause was tried alone on the global route estimate of the same database,
with copies of the platform's file or of the new file that differ in that one
respect (mean endpoint slack error, from +1.047 ns with the platform's file):

========================================================  ===========  ==========
change                                                    slack error  design WNS
========================================================  ===========  ==========
capacitance times 1.12                                    +0.600       -0.460
cut resistances of the technology LEF                     +1.003       -0.167
fitted layer values (nominal, platform cuts)              +0.462       -0.607
fitted layer values and LEF cuts (nominal)                +0.420       -0.643
all of it (``flow/layer_rc.tcl``)                         -0.103       -1.276
========================================================  ===========  ==========

Slow-corner scale. Nothing in the flow applies the sign-off's factor of 1.12
on capacitance at the slow corner, neither the estimates nor the flow's own
report of the routed database, which reads the nominal extraction. This alone
is the step from -0.77 ns to -1.41 ns on the routed database.

Layer values. The fit of the extraction and the platform's values per micron
(path nets' lengths from this database):

======  ========  ========  ===========  ===========  ============  ============
layer   path GR   path      fitted C     platform C   fitted R      platform R
        um        routed    fF/um        fF/um        ohm/um        ohm/um
                  um
======  ========  ========  ===========  ===========  ============  ============
Metal1  0         0         (none)       0.0000       (none)        8.546
Metal2  13658     9652      0.1427       0.1691       0.455         2.535
Metal3  29318     21619     0.1646       0.1828       0.445         1.543
Metal4  36374     31022     0.1474       0.1665       0.437         0.631
Metal5  48485     46064     0.1902       0.0857       0.441         0.684
======  ========  ========  ===========  ===========  ============  ============

The fit reproduces the extracted capacitance of all 88,283 nets to 0.3%
(571,239 fF against 569,669 fF, 3.1 fF rms a net). The platform gives Metal5
less than half its extracted capacitance, and the worst paths run 43% of their
routed length on Metal5, where all signal nets run 15%. Over the routed
geometry of the path nets the platform's values give 14,697 fF and the fitted
ones 18,270 fF (nominal). The platform's wire resistance is 1.4 to 5.6 times
the extracted one.

Vias. The platform gives each cut 2 ohm, where the kit's technology LEF and
the extraction give 20 ohm for Via1 to Via4. The path nets have 5,956 routed vias,
119 kohm of their 167 kohm. Alone, this moves the mean slack error by only
0.04 ns, because the platform's wire resistance already overstates the total.

Detours. The path nets are 67.1 mm long as Steiner trees, 127.8 mm in global
routing and 108.4 mm routed. The 65 path nets routed longer than 500 um make
up 70.4 mm of the routed length but only 30.4 mm of the Steiner length. The
fifteen with the largest detours all join cells in channels on either side of
one or more macros of the column. The SRAMs block Metal1 to Metal4 and Metal5
runs east to west, so such a net cannot cross a macro north to south. For
example ``u_modem_acc/net27172`` joins pins at (1271, 145) and (1277, 538) um,
with two macros between them that reach west to x = 804 and 706 um. Its
Steiner length is 398 um and its routed length 1,641 um, which matches a route
west past the macros and back. Global routing follows these detours (1,872 um
for this net), but placement estimates cannot. Over every signal net, routed
length is 1.126 times the Steiner length, and over the clock nets 1.012 times.
Global routing reported 5.32 m of wire in all, where the detailed routes have
3.84 m. That difference was not broken down.

Pin access. No routed wire uses Metal1, and every pin is reached by a Via1
from Metal2 (0 um on Metal1 in all nets). The platform gives Metal1 8.5 ohm/um
and no capacitance, and the global route estimate uses these for the pins' own
wires. This part was not separated from the layer values above.

Fix
---

``flow/layer_rc.tcl`` is written by the script from the fit above and is
sourced by every ORFS stage through ``LAYER_PARASITICS_FILE``
(``flow/config.mk``). Its values:

* Metal2 to Metal5: the fitted resistance (less each net's vias at their LEF
  values) and capacitance per micron of routed length.
* Metal1: Metal2's values, since the estimate's pin wires stand for the Via1
  and Metal2 stub that the router builds.
* Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm, from the technology LEF.
* Placement (``set_wire_rc -signal``): the extracted capacitance and the wire
  resistance of every signal net over their Steiner length, 0.1784 fF/um and
  0.506 ohm/um nominal, so that the average detour of 1.126 is counted. Vias
  are left out of this resistance: spread over the length they would give
  3.8 ohm/um and make long nets about seven times too resistive.
* Clock (``set_wire_rc -clock``): the same over the 7,200 clock nets, 0.1537
  fF/um and 0.456 ohm/um.
* Capacitance times 1.12 at the slow corner and 0.88 at the fast one, as the
  sign-off extracts them. A session with neither corner takes the slow value.

A session with both corners defined was checked to give one net 0.3403 pF of
wire at slow and 0.2674 pF at fast in the global route estimate, in the ratio
1.12 to 0.88. Rerunning the script with ``--write`` reproduced the file exactly.

After
-----

Same database, same 200 paths:

=======================  =====  ======  =========  =========  ========  ========
parasitics               C fF   R kohm  wire       worst      path WNS  path TNS
                                        delay ns   slew ns    ns        ns
=======================  =====  ======  =========  =========  ========  ========
sign-off-style extract   21912  167.1   10.77      3.73       -1.407    -70.77
placement, platform      11609  142.9   4.97       1.62       +0.420    0.00
placement, layer_rc      13402  72.4    2.00       1.85       -0.190    -1.18
global route, platform   15818  139.6   6.74       2.44       -0.066    -0.07
global route, layer_rc   21533  194.3   9.43       3.76       -1.276    -93.23
=======================  =====  ======  =========  =========  ========  ========

=======================  =======  ======  ======  ======  =======  ===============
slack error              mean ns  10%     median  90%     max      over +0.2 ns
=======================  =======  ======  ======  ======  =======  ===============
placement, layer_rc      +1.411   +0.541  +0.934  +2.907  +3.766   198
global route, layer_rc   -0.103   -0.589  -0.008  +0.358  +0.594   44
=======================  =======  ======  ======  ======  =======  ===============

With the new values the global route estimate reads -1.276 ns on the routed
database, against -1.407 ns with the sign-off-style extraction, and the
median endpoint comes within 0.01 ns. Net by net its capacitance is 1.19 times
the extracted one at the median and 0.87 times at the tenth percentile, where
the platform's gave 1.22 and 0.61. Single endpoints still scatter by up to
0.6 ns either way. The scatter was not traced to its nets. No repair margin was added: the mean error is already slightly
pessimistic, and a margin large enough for the scatter would be set by the
tail of one database.

The placement estimate remains optimistic on these paths (+1.41 ns on
average), because their detours are far longer than the design's average.
The repair after global routing sees them.

Trial
-----

The flow was run with ``LAYER_PARASITICS_FILE`` set, from the base run's
``3_2_place_iop.odb`` (stages up to pin placement copied, not rerun) through
global placement, placement repair, the clock tree and global routing with
its repair, at 3 threads: placement 7.0 minutes, clock tree 6.5, global
routing 15.3. Detailed routing was not started. The logs show
``source .../flow/layer_rc.tcl`` from stage 3_3 on. Lines from the trial's
global route log::

    Total          1980461        525445           26.53%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5287291 um
    [INFO RSZ-0038] Inserted 96 buffers in 100 nets.
           0* | ... |   -1.183 |      -22.0 |      -53.5 |    182 | u_fft/u_twiddle3/angle\[10\]$_DFF_P_/D
        final | ... |   -0.029 |      -10.1 |       -0.0 |      1 | u_fft/u_stage2/gen_output.u_rotate/out_re\[4\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 22 hold buffers.

==========================================  ===============  ===============
figure                                      base run         trial
==========================================  ===============  ===============
GR setup WNS / TNS, flow's report           -0.067 / -0.07   -0.092 / -0.67
GR setup WNS / TNS, platform values         -0.066 / -0.07   -0.061 / -0.10
GR setup WNS / TNS, ``layer_rc.tcl``        -1.276 / -115.8  -0.092 / -0.20
GR hold WNS, flow's report                  +0.058           +0.100
global route overflow                       0                0
global route wire length                    5,318,481 um     5,287,291 um
cells after global route                    95,699           95,939
buffers, placement repair                   87 in 67 nets    108 in 83 nets
buffers, clock tree stage repair            1,394            1,375
hold buffers, clock tree stage              654              613
GR repair: buffers, resized cells           12 + 18, 27      96 + 19, 40
register clock arrivals after balancing     1.918-2.178 ns   1.948-2.073 ns
==========================================  ===============  ===============

The flow's report (first row) reads the estimate with its own values, so the
base run's -0.067 ns and the trial's -0.092 ns are not on the same scale. The
two rows below it time each ``5_1_grt.odb`` again with both files, in func
mode at the slow corner only. Timed with the new values, the base layout is
at -1.276 ns before detailed routing and the trial's at -0.092 ns, for 240
more cells (0.2% more standard cell area, 1,428,370 against 1,425,280 um2).
How much of that holds after detailed routing was not measured.

Not checked
-----------

* Detailed routing was not run with the new values, so whether routed setup
  now comes within 0.2 ns of global route was not measured.
* The values are fitted on one database. A layout that moves more wire onto
  Metal5 or over the macros will see other coupling.
* The fast-corner values (0.88) were not compared with a fast extraction, and
  hold was not correlated.
* ORFS's own detailed placement step sources the platform's ``setRC.tcl``
  after loading, so its report (``3_5_place_dp``) uses the platform values.
  ``flow/ci_place.tcl``, ``flow/views.tcl``, ``scripts/check_clock_tree.tcl``
  and ``scripts/check_stage_balance.tcl`` sourced the platform file too when
  these figures were taken, and take ``flow/layer_rc.tcl`` since.
* The flow's report of the routed database still reads the nominal
  extraction at the slow corner, so it stays 0.64 ns optimistic on this
  database.
* ``flow/clock_rc.tcl`` sets clock wires to Metal4's values, but routed clock
  nets here run 85% on Metal2 and Metal3.
* The sign-off command's own timing was not run on any of this.
