==========================================
sic runs
==========================================

Each run that decided something is listed below with the commit it ran on and the furthest stage it reached.
Slacks are at the slow corner in func mode (hold also at the fast corner), from the flow's own timing after the
stage named; the sign-off figures of a whole run are given in its record. Overflow counts gcell edges over their
real capacity; DRC counts the router's violations. Area is the die.

====  ========  ================  ========  ======  ================  ========  =====  =================
Run   Commit    Stage             WNS (ns)  TNS     Hold (ns)         Overflow  DRC    Area
====  ========  ================  ========  ======  ================  ========  =====  =================
001   e71e05c   synthesis         +0.26     \-      \-                \-        \-     2.59 mm2 of cells
002a  e71e05c   placement         +0.55     0       -0.22 (ideal)     0         \-     2,760 x 2,070 um
002b  c251814   placement         +0.93     0       -0.21 (ideal)     0         \-     2,940 x 2,205 um
004a  0a1bf5d   detailed route    +0.495    0       +0.225 / +0.106   0         0      2,940 x 2,205 um
004b  64817f5   detailed route    +0.305    0       +0.204 / +0.099   0         0      2,940 x 2,205 um
004c  feb0263   detailed route    +0.200    0       +0.238 / +0.111   0         0      2,940 x 2,205 um
004d  acb372e   detailed route    +0.368    0       +0.203 / +0.081   0         0      2,940 x 2,205 um
005a  45519c1   detailed route    +0.368    0       +0.203 / +0.081   0         0      2,940 x 2,205 um
005b  9d6a999   detailed route    +0.280    0       +0.269 / +0.108   0         0      2,940 x 2,205 um
005c  97823d6   timing ECO        +0.148 *  0       +0.326 / +0.108   0         0      2,940 x 2,205 um
009a  bb8e745   timing ECO        +0.148 *  0       +0.326 / +0.108   0         0      2,940 x 2,205 um
009b  e1cb7cb   timing ECO        +0.283 *  0       +0.285 / +0.109   0         0      2,940 x 2,205 um
009c  0b16d56   timing ECO        +0.283 *  0       +0.285 / +0.109   0         0      2,940 x 2,205 um
010   818bdd7   timing ECO        +0.283 *  0       +0.285 / +0.109   0         0      2,940 x 2,205 um
011a  33720b3   timing ECO        +0.054 *  0       +0.309 / +0.106   0         0      2,940 x 2,205 um
011b  2f355a6   timing ECO        +0.057 *  0       +0.241 / +0.067   0         0      2,940 x 2,205 um
012   f40dac1   timing ECO        +0.057 *  0       +0.241 / +0.067   0         0      2,940 x 2,205 um
013a  1399afb   timing ECO        +0.067 *  0       +0.277 / +0.109   0         0      2,940 x 2,205 um
013b  003a177   timing ECO        +0.140 *  0       +0.288 / +0.096   0         0      2,940 x 2,205 um
013c  c3048d4   timing ECO †      +0.069 *  0       +0.316 / +0.109   0         0      2,940 x 2,205 um
013d  520b86e   timing ECO        +0.106 *  0       +0.277 / +0.081   0         0      2,940 x 2,205 um
014   8897109   timing ECO        +0.189 *  0       +0.319 / +0.107   0         0      2,940 x 2,205 um
015a  e8677b9   timing ECO        +0.066 *  0       +0.314 / +0.085   0         0      2,940 x 2,205 um
015   d2bb4a3   timing ECO        +0.106 *  0       +0.314 / +0.096   0         0      2,940 x 2,205 um
====  ========  ================  ========  ======  ================  ========  =====  =================

\* timed with 1.12 times the extracted capacitance, as sign-off's slow corner is.
† with LANES = 6 in the RTL package, in a separate build folder and not committed (run record 013, section 3.2).

Records:

- 001-first-synthesis.rst: cell counts at 6, 7 and 8 lanes, and the lane count
- 002-trial-placement.rst: the trial placement at 133 MHz, its picture and congestion map
- 003-mutants.rst: mutants, their survivors and the tests added
- 004-first-full-pass.rst: the first routed pass, its whole sign-off run and the outline at RTL freeze
- 005-second-full-pass.rst: the input port in a core reset, the rail currents, the timing ECO and the whole
  sign-off run of 005c
- 006-mutant-survivors.rst: unit benches and miter proofs that answer the five surviving mutants
- 007-ir-em.rst: power by group, static drop with its maps, and current density per layer, on layout 009c
- 008-throughput-and-framing.rst: window periods at every finger count, the split-user estimate, and the framing
  errors between processed windows that led to commit e1cb7cb
- 009-release.rst: the baseline 009a, the release layout 009c and its whole sign-off run (SIGNOFF PASS), the
  project's own checks and the release run
- 010-views-release.rst: the cause of the views check's miss at sym_ready, the fix in the timing models, and the
  whole sign-off run, own checks and release run of layout 010 (release 1.1)
- 011-chip-range-schedule.rst: the throughput measurement, three schedules weighed, the review of the changed
  plan, the chip-range RTL, its mutant answers, layout 011 and its whole sign-off run
- 012-release-1.2.rst: the equivalence claim that decides the chip-range RTL and the proof of the lanes' part
  index, the timing models held to sign-off's timing engine, the lane counts 6 and 7, release 1.2 (layout 012, its
  whole sign-off run, own checks and release run) and the layer densities before fill
- 013-area-recovery.rst: the outline checks held to 53% again, the area of release 1.2 by unit and from synthesis
  to layout, three attempts to recover it (a part weighted once, 6 lanes, a user's fingers chip by chip), the lane's
  reduced widths, the proof against the RTL without don't-cares, the grid as planned, the scan enable and antenna
  repairs after layout 013b's run, and layout 013d with its whole sign-off run (SIGNOFF PASS, not a release)
- 014-port-defects.rst: five port defects and the long code's restart at frame starts with their cases, the
  shift timing models and the ECO on every mode's scaled wires, and layout 014 with its whole sign-off run
  (SIGNOFF PASS)
- 015-pending-time.rst: the pending time of packets across wrapped window numbers and for packets back to back,
  with their cases, the buffers at early memory clock pins, and layout 015 with its whole sign-off run, current
  density and own checks
