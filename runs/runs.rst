.. ============================================================================
.. runs.rst : layout and sign-off runs of similaun_dpd
.. ============================================================================

========================
Similaun-DPD layout runs
========================

Runs R1 to R20 start from the synthesis of the RTL at commit 1362f82
(52,011 cells) and the placement of ``make place``. R18 to R20 add the
release 1.1 change to that layout. From R22 on, the 1.1 GHz grade is a
layout of its own of the release 1.1 RTL, synthesized at 909 ps, and its
slack is at 909 ps. R27 and R28 lay out release 1.3, the release 1.1 RTL
with a clock gate at each SRAM clock pin, synthesized at 1,000 ps. R31 to
R34 and R36 to R38 lay out release 1.4, release 1.3's netlist with spare
modules. R39 to R43 change release 1.4's final layout into release 1.5 by
connections and wires alone, with global routing on the touched nets only
(no overflow figure). From R44 on, release 1.6 lays out release 1.5's
netlist (synthesized with release 1.3's operator choices) in the compact
outline. From R53 on, the grade, release 1.5 and release 1.6 carry the run
flags' mend. Overflow counts the global router's overflowing gcell edges after
its extra iterations where a run reports it. Slack is in ps at SS for
setup and at FF for hold. It is a placement or global route estimate up to
R7, and sign-off's figure on the extracted layout from R8 on. Hold gives
the worst slack, or the hold buffers that repair inserted. Area is the
flow's design area, cells and macros, after routing. The records named in
the last column give the reports and the reasoning.

=== ============================ ========= ======= ======= ============ ======== ====== ========== ====================
Run Change                       Reached   WNS     TNS     Hold         Overflow DRC    Area (um²) Record
=== ============================ ========= ======= ======= ============ ======== ====== ========== ====================
R1  builder's tree from the      tree step +17.5   0       6,541 bufs   --       --     --         hold_repair
    port, chains by location
R2  trunk, root and gated nets   tree      --      --      --           --       --     --         clock_trunk
    listed to the builder
R3  trunk, nothing listed, one   tree      --      --      --           --       --     --         clock_trunk
    leg
R4  SRAM branches, chains        tree step +6.7    0       689 bufs     --       --     --         hold_repair
    restitched after the tree
R5  first route                  detailed  +13.2   0       689 + 169    0        768    --         register_file_pins
                                 route                     bufs
R6  keep-outs beside the         detailed  --      --      --           0        2,000  --         register_file_pins
    register file pins           route
R7  register file obstruction    GDS       --      --      --           0        0      17,102     register_file_pins
    over the macro
R8  sign-off of R7, slack only   sign-off  +25.7   0       -8.3         0        0      17,102     lane_shift_hold
R9  lane pins' shift budget in   sign-off  +24.7   0       +13.1        0        0      17,102     lane_shift_hold
    the layout constraints
R10 net names, fill cells only,  sign-off  --      --      --           0        0      17,102     power_grid
    drop and logic checks
R11 SRAM advance 50 ps, then     GDS       --      --      1,787 and    0        0      --         hold_repair
    60 ps with sized branches                              1,063 bufs
R12 M7 and M8 at half pitch      sign-off  +18.6   0       +12.5        0        0      17,165     power_grid
R13 ``make signoff``, whole run  sign-off  +18.6   0       +12.5        0        0      17,165     signoff_full_1
    from a clean build, passed
R14 ``make signoff`` in a fresh  sign-off  +18.6   0       +12.5        0        0      17,165     signoff_full_2
    clone of commit cd5a5d4
R15 chains end on flops that     sign-off  +25.0   0       +13.1        0        0      --         scan_out_reset
    reset clears (31cedab),
    slack and electrical only
R16 ``make signoff`` in a fresh  sign-off  +25.0   0       +13.1        0        0      17,161     signoff_full_3
    clone of commit 95bd349,
    closing run, passed
R17 ``make release`` in a fresh  sign-off  +25.0   0       +13.1        0        0      17,161     release_1_0
    clone of commit d5d0fee,
    release bars, passed
R18 release 1.1 change on the    sign-off  +25.0   0       +11.4        0        0      17,165     release_1_1
    base (a4e27d4), whole
    sign-off of the change,
    --record, passed
R19 ``make release`` in a fresh  sign-off  +25.0   0       +11.4        0        0      17,165     release_1_1
    clone of commit 2ab12c9:
    base and release 1.1,
    both passed; hand-off
    steps run by hand
R20 ``make release`` in a fresh  sign-off  +25.0   0       +11.4        0        0      17,165     release_1_1
    clone of commit cfa1baf:
    base and release 1.1
    passed, hand-off and
    model comparison passed
R21 release 1.1 layout (R20)     sign-off  -63.3   -11198  +11.4        --       --     17,165     grade_1100
    timed with the 1.1 GHz
    grade's constraints
R22 1.1 GHz grade: synthesis at  sign-off  +21.1   0       +13.0        10       0      17,151     grade_1100
    909 ps, fixed outline,                                              edges
    flow's repair; whole
    sign-off passed but
    record, then --record
R23 ``make release`` in a fresh  sign-off  --      --      --           --       --     --         grade_1100
    clone of commit f5df94e,
    stopped: the grade's
    sign-off found no design
    description
R24 ``make release`` in a fresh  sign-off  --      --      --           --       --     --         grade_1100
    clone of commit e9ad6ac,
    ended 50 minutes in by the
    machine's shutdown, sign-
    offs still running and no
    failure logged; no result
R25 ``make release`` in a fresh  sign-off  +21.1   0       +13.0        10       0      17,151     grade_1100
    clone of commit eca15f4:                                            edges
    all three sign-offs
    passed, stopped at the
    grade's model twin, which
    failed on the listed miss
R26 ``make release`` in a fresh  sign-off  +21.1   0       +13.0        10       0      17,151     grade_1100
    clone of commit d6d1cea:                                            edges
    base, release 1.1 and
    the grade passed, with
    own checks, hand-offs
    and abstract comparison
R27 release 1.3: SRAM gates as   tree      --      --      --           --       --     --         release_1_3
    synthesized (ICGx1); SRAM
    pins 126 to 150 ps after
    their aim, stopped
R28 release 1.3: gates fixed     sign-off  +23.1   0       +12.7        20       0      17,196     release_1_3
    beside their pins, sized                                            edges
    to ICGx8DC; whole sign-off
    passed, 43.97 mW
R29 ``make release`` in a fresh  sign-off  --      --      --           --       --     --         release_1_3
    clone of commit 84f274c,
    four sign-offs side by
    side: out of memory, the
    grade's sign-off killed;
    no result
R30 ``make release`` in a fresh  sign-off  +23.1   0       +12.7        20       0      17,196     release_1_3
    clone of commit 54f7ac0,                                            edges
    three sign-offs at a time:
    all four passed, with own
    checks, hand-offs and both
    abstract comparisons
R31 release 1.4: spare modules   global    --      --      --           2 edges  --     --         release_1_4
    of 3.9 um in the strips too; route
    M6 over capacity at the top
    of an R bank channel
R32 release 1.4: upright         sign-off  +28.1   0       +13.3        0        0      --         release_1_4
    modules in the strips; all
    passed but record (no row
    yet), 14.994 mW of logic
R33 release 1.4: lane input      sign-off  +27.2   0       +13.1        0        0      17,433     release_1_4
    buffers fixed; passed,
    recorded; lane B spread
    11.2 ps
R34 release 1.4: one buffer      sign-off  +28.7   0       +12.3        0        0      17,443     release_1_4
    chain for every lane bit;
    passed, recorded
R35 ``make release`` in a fresh  sign-off  --      --      --           --       --     --         release_1_4
    clone of commit a446c09: out
    of memory, release 1.4's
    sign-off killed; no result
R36 ``make release`` in a fresh  sign-off  +28.7   0       +12.3        0        0      17,443     release_1_4
    clone of commit d91e422,
    23 GB of swap: releases 1.4,
    1.3 and 1.1 passed, release
    1.4's own checks passed;
    disk full in the others'
    own checks, stopped
R37 ``make release`` again on    sign-off  +28.7   0       +12.3        0        0      17,443     release_1_4
    d91e422, disk cleared:
    releases 1.4, 1.3 and 1.1
    passed with their own
    checks; stopped at 12:27 in
    the grade's and the base's
    sign-offs to land
R38 ``make release`` on          sign-off  +28.7   0       +12.3        0        0      17,443     release_1_4
    baa41a9: all five signed
    off, own checks and
    hand-offs passed (grade's
    model miss as listed);
    release 1.4 closed
R39 release 1.5 change on R38's  sign-off  +28.7   0       +12.3        --       0      17,443     release_1_5
    release 1.4 layout, before
    the bench patch: bench and
    equiv failed
R40 bench patch, reference with  sign-off  +28.7   0       +12.3        --       0      17,443     release_1_5
    release 1.3's operator
    choices: signed off; ten
    masks, M6 among them
R41 ``make release``, stopped    layouts   --      --      --           --       --     --         release_1_5
    for the M2 to M5 routing
R42 ``make release`` on ae9336e: layouts   --      --      --           --       --     --         release_1_5
    stopped at release 1.5's
    stage copies
R43 ``make release`` on          sign-off  +28.7   0       +12.3        --       0      17,443     release_1_5
    c8a5760 without swap:
    all six signed off, own
    checks and hand-offs
    passed (grade's model miss
    as listed); release 1.5
    closed
R44 release 1.6 in the compact   sign-off  --      --      --           1        0      --         release_1_6
    outline at density 0.72;     stopped
    sign-off stopped for the
    overflow
R45 densities 0.70, 0.68 and     global    +10.2   0       --           0, 2, 7  --     --         release_1_6
    0.66                         route
R46 0.70, lane B's spares        detailed  --      --      --           1        0      --         release_1_6
    chosen first                 route
R47 one free site beside FAx1,   sign-off  +20.8   0       +12.9        0        0      17,388     release_1_6
    AO222x2 and OA222x2; all
    passed but the record (no
    row yet); spare census
    failed (reach 44 um); FAx1
    alone: 10 edges
R48 spare lattice at 17.4 um,    detailed  --      --      --           1        0      --         release_1_6
    90 modules; soft bank        route
    channel blockages at 50%:
    6 edges
R49 R48's layout, sign-off with  sign-off  +23.7   0       +12.9        1        0      17,358     release_1_6
    ``--record``
R50 ``make release`` on f622ac6, stopped    --      --      --           --       --     --         release_1_6
    stopped after the hash check
    passed: release 1.6's south
    pins were out of release
    1.5's order
R51 south pins placed on release sign-off  +25.9   0       +12.3        1        0      17,377     release_1_6
    1.1's width and scaled;
    sign-off with ``--record``
    failed the logic power goal
    (15.03 mW)
R52 clock tree without BUFx4;    sign-off  +21.5   0       +12.3        6        0      17,384     release_1_6
    SIGNOFF PASS without the
    release bars (logic
    14.79 mW); BUFx8 and
    BUFx12f alone: 15.01 mW
R53 run flags' mend: grade and   sign-off  +35.7   0       +13.6        8        0      17,399     run_flags
    release 1.6 laid out anew,   in part
    release 1.5 one pin more;
    equiv, frozen (1.5), slack,
    electrical (1.6; grade
    +17.8, +13.4, 7 edges,
    17,282)
R54 ``make release`` on e9fa705, stopped   +28.7   0       +12.3        --       0      17,443     run_flags
    stopped: release 1.6 failed
    its record check (wire
    367.8 against 380.8 mm);
    release 1.5 SIGNOFF PASS
R55 release 1.6 sign-off with    sign-off  +35.7   0       +13.6        8        0      17,399     run_flags
    ``--record`` on R53's layout
R56 ``make release`` on 714f48d: sign-off  +35.7   0       +13.6        8        0      17,399     run_flags
    base, 1.5 and 1.6 SIGNOFF
    PASS; the grade failed its
    record (cells +2.15%);
    1.1, 1.3, 1.4 equal to R43
R57 the grade's release sign-off sign-off  +17.8   0       +13.4        7        0      17,282     run_flags
    on R56's layout, its record
    cell count renewed
=== ============================ ========= ======= ======= ============ ======== ====== ========== ====================

R1 was the tree step's trial on the placement before this series, and is
listed for its hold count. R2, R3 and R6 were stopped at the step that
decided them. R10, R12 and R15 ran parts of sign-off only.
