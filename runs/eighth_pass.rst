Eighth pass: half-pitch tracks, and the top's first detailed route pass
=======================================================================

This pass puts the fix of design review case 20 into the flow of every
level and builds both partitions again on it. The slice is signed off again
on the new grid. The top was placed on the new pins and its detailed route
reached every pin, but the route's first pass left 2.8 million markers and
was stopped in its second. The top's channels still hold more traffic than
they have tracks (the write crossbar's move into the evaluator has not been
made), so a dirty route was expected; what did not fit in the pass was the
route's end, the top's final stage, GDS and sign-off run, and the
evaluator's routed repair. The SRAM models are typical only, so every timing
figure through them is an estimate.

Track grid
----------

``flow/common/tracks.tcl`` runs the kit's track script with the M4 and M6
offsets moved to half a pitch (24 nm of 48 and 32 nm of 64), and fails if
either grid does not start there. The slice, the evaluator and the top
floorplans all source it. A floorplan of each partition put every signal
pin on the new tracks (slice: 374 on M4, 541 on M6; evaluator: 1,737 on M4,
1,371 on M6). The top's floorplan placed slices 2 and 3 at a height of
11.712 um, as in the probe of the seventh pass, and reported no copy off its
tracks. ``make targets-rfu_top STAGE=place`` on this pass's placed top::

    PASS pins on tracks u_eval: 0 of 3217 signal pin shapes off the top's tracks (R0)
    PASS pins on tracks u_slice0: 0 of 915 signal pin shapes off the top's tracks (R0)
    PASS pins on tracks u_slice1: 0 of 915 signal pin shapes off the top's tracks (MY)
    PASS pins on tracks u_slice2: 0 of 915 signal pin shapes off the top's tracks (MX)
    PASS pins on tracks u_slice3: 0 of 915 signal pin shapes off the top's tracks (R180)

Partitions
----------

Both partitions were built again from the floorplan at 56131d6, side by side
(slice at 6 threads, evaluator at 8), with the RTL unchanged:

============  =========  ========  ========  =========  ========  =======
level         stage      WNS (ps)  TNS (ns)  hold (ps)  cells     util %
============  =========  ========  ========  =========  ========  =======
rfu_slice     placement  +0.3      0.00      -11.4      37,890    45.3
rfu_slice     tree       0.0       0.00      +10.0 FF   40,424    48.3
rfu_slice     global rt  -23.4     -0.40     +10.0 FF   40,493    48.4
rfu_eval      placement  -59.4     -20.56    +0.6       70,675    48.0
rfu_eval      tree       -89.2     -34.16    -14.6 FF   75,154    51.0
rfu_eval      global rt  -168.8    -38.47    +2.9 FF    75,556    51.3
============  =========  ========  ========  =========  ========  =======

Both global routes have no overflow. The detailed routes ended with no
marker: the slice's in 66 minutes (14,209, 2,511, 2,000, 50, 15, 8, 8, 0
markers after each pass, 16.5 GB), the evaluator's in 79 minutes (28,074,
4,853, 4,086, 111, 9, 6, 6, 0, 28.3 GB). Together they held 44 GB of the
machine's 48 at their peak, so the later stages were run one large stage
at a time.

The slice's routed repair stopped in the router's first pass::

    [ERROR DRT-1231] Pin _62575_/SE does not have access point

This is the stop that the sign-off command's closing notes describe for a
routed block's ECO: a pin without access point on a net that the repair
did not touch. In the routed database the flop stands between a buffer and
a hold buffer; whether the repair changed either was not read. Four changes
to the repair stage followed, each from a run:

- f1c5cb1 took up the wires of each such pin's net and ran the detailed
  route again in the same session. That route started from no wires at
  all: 14,240 markers after its first pass, as many as the slice's route
  from scratch. It was stopped by hand.
- 0b12c6f ran the whole stage again in a new session with the pin's net
  taken up, up to three runs. Each run stopped on one more scan pin
  (``_62575_/SE``, then
  ``u_state.g_node[128].value[1]$_SDFFE_PP0P_/SE``, then
  ``u_state.internal[170]$_SDFFE_PP0P_/SI``), and the stage failed.
- 24fe7d2 also took up the nets of every cell within a site of a changed
  cell in its row (151 nets of 48 cells). The route stopped on
  ``_62575_/SE`` again, so taking up the neighbours' wires did not help;
  the code stays, since it costs little.
- 6742f83 runs the stage once more when the incremental route stops this
  way, with every signal wire taken up and all nets routed again on their
  guides (``ECO_REROUTE_ALL``), the other way that those notes give.
  The slice's run was started with it set, since the incremental route was
  known to stop. ``make`` reaches it after one stop, with the stopping
  pin's net also given a new global route, so a rebuild may differ from
  this run in that net.

The slice's repair then went from -11.0 ps of setup and +4.9 ps of hold
(extracted, before repair) through 3 slew buffers, 11 resized cells and 53
hold buffers, and the route of all 40,474 nets ended with no marker (14,200,
2,429, 1,885, 77, 12, 6, 6, 0; 68.7 minutes for the whole stage at 6
threads, 18.3 GB). The threshold-voltage stage moved 66 cells to a faster
flavour, without touching a wire. The final database reads +5.1 ps of setup
at SS and +9.2 ps of hold at FF, 40,549 cells, 48.4% utilization and 17.2%
SLVT, and ``make targets-rfu_slice`` and ``make scan-check-rfu_slice`` pass
on it (2 chains of 2,328 flops, 107 s). ``runs/pictures/rfu_slice_final.png``
is drawn from that database.

The evaluator's repair started at 20:59 beside the slice's. With the two
at 45.8 GB of the machine's 48, it was stopped before its route, since the
slice's run mattered more: the slice was signed off before and the
evaluator was not. It ran again alone at 6742f83 with 12 threads, from
-203.9 ps of setup and +2.4 ps of hold (extracted, before repair): 59 slew
buffers and 92 hold buffers, 155 new or resized cells, and the nets of 107
neighbouring cells taken up. Its incremental route went to 5,701 and then
504 markers, and stopped in its third pass on a scan pin as the slice's
had::

    [ERROR DRT-1231] Pin set_family\[2\]\[5\]$_DFFE_PP_/SE does not have access point

The stage then started its run with every wire taken up, which could not
end before the session did and was stopped. The evaluator's repaired,
final and hand-off databases are therefore still those of 8fb404c on the
kit's track grid.

Top
---

The top did not wait for the partitions' final views. A partition's pins
are fixed once its global placement has placed them (the previous build's
placed and final slice databases have the same 947 pin shapes), so the
top was placed on LEF abstracts written from the new placed databases, with
the obstructions of the previous final abstracts (M1 to M6 over the same
outlines) and the previous final Liberty models (7e33b0c slice, 8fb404c
evaluator, same RTL). The sign-off run of the top reads the new final views,
so these stand only for the flow's stages here. ``make`` places the top on
the new views, and gives other figures.

``make -f flow/rfu_top/stages.mk NUM_CORES=2 global_route`` at 56131d6, with
the top's final-stage fixes of the same commit:

==============  ========  ========  ==========  ==========  ========  ======
stage           WNS (ps)  TNS (ns)  hold (ps)   overflow    cells     time
==============  ========  ========  ==========  ==========  ========  ======
placement       -98.2     -0.40     -19.7                   29,329    6.2 m
clock tree      -214.3    -23.38    -4.1 FF                 39,542    12.8 m
global route    -521.0    -181.85   -235.1 FF   345,149     39,542    21.6 m
==============  ========  ========  ==========  ==========  ========  ======

The tree stage's hold repair went further than in the seventh pass (3,559
hold buffers, against 319 there, before ``RSZ-0064``), and its setup figure
is better (-214.3 against -447.6 ps). The register tree is 657 ps as before,
and the partitions' taps arrive at about 434 ps. The global route kept
345,149 overflows (343,200 in the seventh pass), again on M3 (151,382) and
M2 (85,387), and the stage skipped its repair on the congested route (1,795
slew violations).

Detailed route
--------------

``make -f flow/rfu_top/stages.mk NUM_CORES=8 detail_route``. Pin access
ended with no ``DRT-0419`` warning (1,000 in the seventh pass) and the
router did not stop on any pin. Its first pass took 91.5 minutes at 8
threads, peaked at 29.3 GB (16.8 GB in the seventh pass, which stopped
early), and ended with 2,830,244 markers::

    [INFO DRT-0199]   Number of violations = 2830244.
    [INFO DRT-0267] cpu time = 11:50:44, elapsed time = 01:31:33, memory = 26193.14 (MB), peak = 29260.38 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.

``DROUTE_END_ITER = 1`` does not stop the router after its first pass, as
the top's configuration says: it started a second. With the slice's routed
repair beside it at 14 GB and 5 GB of the machine left, the route was
stopped by hand, so the top still has no routed database. The track fix
does what it was for (the router reaches every partition pin); the channel
overflow is what stops the top now, and a route of 2.8 million markers
would not have been worth the hand-off runs. The next top pass follows the
evaluator's rebuild with the write crossbar.

The final stage's fixes were tried on the seventh pass's global-route
database in a scratch folder, since no routed top existed: the filler
placer placed 390,405 fillers of the three flavours, the drop analysis ran
with bumps on a 22 um grid (1.18% on VDD with the top's own cells alone,
no partition power set), and the GDS merge streamed with the SRAMs as
empty cells. Extraction had no wires to read there.

Sign-off of the slice
---------------------

From a clean worktree of 6742f83, on the slice's new final database and
GDS::

    signoff run signoff/rfu_slice.toml --out build/signoff/rfu_slice -j 12 --record
    SIGNOFF PASS rfu_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Setup +5.1 ps at SS and hold +9.2 ps at FF (+2.5 and +9.5 ps on the previous
grid), 25.83 mW on the workload, 0.38% static drop with ideal supplies at
the M6 pins, no DRC marker on the 36 of 153 windows that the deck ran on,
no router marker, LVS traced, clock skew 62.5 ps, port skew 33.0 ps, clock
slew 35.2 ps, 28 of 30 mutants (18 of 20 in control). The run took 12
minutes at 12 jobs, and its figures are in ``runs/signoff.csv``. The RTL
checks (bench, coverage, mutants) ran again on unchanged RTL.

What was not run
----------------

The evaluator's routed repair, threshold swaps, final database, GDS, views
and sign-off run on the new grid; the top's detailed route past its first
pass, its final stage, GDS and sign-off run; flat timing and the scan,
reset and targets checks of the whole hierarchy on final netlists. The top
was not run again on the slice's new final views. The machine's memory
(48 GB) held one detailed route of the evaluator or the top at a time
beside one of the slice, so those stages had to run in turn.
