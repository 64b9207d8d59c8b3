# Top crossing through the evaluator: a band on M6 across its whole width
# that carries none of its own signal wires. The evaluator stands between
# the two vertical channels over the full height of both slice rows, and
# the top has no other east-west layer over it, so the top's wires between
# the channels cross here. The band sits at mid height (top at 91.8 to
# 132.1 um), 40.32 um high: 630 M6 tracks, about 390 for the top's
# routing once the supply straps, which still run through it, and the
# global router's 0.25 adjustment are taken off. Its edges lie on the
# 0.192 um grid of the top's partition origins.
set crossing_layer M6
set crossing_bottom 71.04
set crossing_top 111.36
