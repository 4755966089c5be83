.. ============================================================================
.. commands.rst : Similaun-DPD make targets
.. ============================================================================

=====================
Similaun-DPD commands
=====================

1 Use
=====

Every step of the block, from synthesis to the release run, is a target of
the top-level Makefile, and ``make help`` lists the main ones. The
installed tools behind each target, with their versions, are named in
``tools/README.rst``. ``build/`` holds every result and may be a link to
another disk.

A layout target without a prefix works on the base. The prefixes
``grade-``, ``lp-``, ``spare-``, ``metal-`` and ``compact-`` run any target
on the folders of release 1.2, 1.3, 1.4, 1.5 or 1.6 (``make
compact-check-floorplan``, say). A target whose name ends in ``-bad`` is
the failing twin of the check before it: it breaks a copy of its input and
must see the check fail.

2 Tests
=======

The table lists the test command and the checks that run outside sign-off.

============================= ==================================================
Command                       Result
============================= ==================================================
``make ci``                   the test command: the testbench vectors against
                              the model, sign-off's lock, design, bench, mutant
                              and coverage checks on the base RTL, on release
                              1.1's patched copy and on the delivered RTL of
                              releases 1.5 and 1.6, the grade's lock, design
                              and bench checks at 908 ps, the lock and design
                              checks of releases 1.3, 1.4 and 1.6, release
                              1.3's SRAM clock checks with their twins,
                              release 1.4's layout to placement with
                              the floorplan check and the placed spare census,
                              release 1.6's layout to placement with the
                              floorplan check at its own utilization bounds,
                              each with its twin, then synthesis, floorplan and
                              placement with the floorplan, scan, constraint,
                              supply and equivalence checks and early sign-off
``make bench``                every testbench run on the simulator
``make vectors``              the testbench vectors from the reference model
``make own-checks``           scan flush, reset from X, lane report and layout
                              targets on the final layout
``make clock-report``         clock insertion, skew and port arrivals of the
                              final layout, held to the limits
``make check-floorplan``      floorplan and scan targets on the layout
                              (``check-floorplan-utilization-bad``: a core cut
                              by a quarter, which must fail on utilization)
``make worst-paths``          worst endpoints and bounds on sign-off's
                              parasitics, for the run record
============================= ==================================================

3 Layouts
=========

The table lists the targets that build each release's layout.

============================= ==================================================
Command                       Result
============================= ==================================================
``make synth``                synthesis, with the cell count by unit
``make place``                the layout to detailed placement
``make final``                the base (release 1.0) layout to GDS
``make eco``                  release 1.1: the patched copy, its synthesis, the
                              logic patch and the layout change on the base, to
                              GDS
``make grade``                release 1.2: the 1.1 GHz grade's synthesis at
                              909 ps and its layout in release 1.1's outline,
                              to GDS
``make grade-start``          setup misses of the release 1.1 layout under the
                              grade's constraints
``make lp``                   release 1.3: the patched copy with the SRAM clock
                              gates, its synthesis at 1,000 ps and its layout
                              in release 1.1's outline, to GDS
``make lp-bench``             release 1.3's SRAM clock check on the workload,
                              its failing twins and the shift burst
``make spare``                release 1.4: release 1.3's netlist laid out with
                              the spare modules in release 1.1's outline, to
                              GDS
``make spare-census``         release 1.4's spare census on its final layout
``make metal``                release 1.5: the patched copy and its reference
                              synthesis, the spare patch on release 1.4's final
                              layout, the touched nets routed with every other
                              net held, to GDS
``make metal-wiring``         release 1.5's wiring against release 1.4's, every
                              net but the touched ones
``make metal-mask-list``      the masks that release 1.5 makes again, layer by
                              layer (``mask-list-bad``: its failing twin)
``make metal-bench-refusal``  release 1.5's refusal tests alone on the
                              simulator
``make compact``              release 1.6: release 1.5's netlist laid out with
                              release 1.4's spare modules in the compact
                              outline, to GDS
============================= ==================================================

4 Sign-off and release
======================

The table lists the sign-off targets and the release run. Each sign-off
target is followed by the clock report, the own checks and the worst-path
report of its layout, and ``SIGNOFF_FLAGS=--record`` writes its figures to
``runs/signoff.csv``.

============================= ==================================================
Command                       Result
============================= ==================================================
``make signoff-all``          the seven layouts from an emptied build, each
                              signed off with its configuration and the
                              project's own checks, two at a time, releases
                              1.6 and 1.5 first
``make signoff-RELEASE``      one layout signed off: ``base``, ``eco``,
                              ``grade``, ``lp``, ``spare``, ``metal`` or
                              ``compact``
``make signoff-quick``        slack and electrical limits of the layout as
                              built (``RELEASE-signoff-quick`` for the others)
``make release-hashes``       the final DEF, GDS and netlist of releases 1.1,
                              1.3 and 1.4, the sign-off version and the kit
                              files against those of run R43
                              (``runs/release_files.tsv``)
``make release``              from a clean checkout and an emptied build: the
                              seven layouts, the hash check with its twin,
                              sign-off of release 1.6, release 1.5, the grade
                              and the base two at a time (the release bars on
                              all but the base) with each one's peak memory,
                              own checks and worst paths, and the hand-offs of
                              releases 1.6 and 1.5 and of the grade with their
                              checks. A layout file of releases 1.1, 1.3 or
                              1.4 that differs from R43's stops the run. If
                              the sign-off command, the kit, or their sign-off
                              configurations and constraints differ, all seven
                              are signed off.
============================= ==================================================

5 Hand-off
==========

The table lists the targets that write and check a hand-off package. The
release run calls them with each release's folders.

============================= ==================================================
Command                       Result
============================= ==================================================
``make handoff``              the hand-off package in ``build/flow/handoff``:
                              GDS, abstract LEF, netlist, one SPEF, Liberty
                              and a stand-alone SDC for each mode and corner,
                              the lane report and a manifest
``make handoff-check``        each hand-off SDC read in OpenSTA with the
                              delivered views, its slack held to sign-off's
``make handoff-models``       each hand-off timing model against flat timing
                              (``handoff-models-reset-bad`` and
                              ``handoff-models-reset-pessimistic-bad``: the
                              twins of the reset-pin arcs)
``make abstract-compare``     an abstract (``NEW_LEF``) against release 1.1's:
                              the same outline and every pin on the same layer
                              at the same place
``make pin-order``            release 1.6's abstract against release 1.5's:
                              every pin on the same edge and layer, in the
                              same order
``make chain-notes``          the chain table of ``doc/integration.rst``
                              against the one that the scan flush check wrote
============================= ==================================================

6 Pictures
==========

The table lists the picture targets. ``LAYOUT_RUN`` names the run that
made the layout and goes into the picture's comment (``make
doc-picture-metal LAYOUT_RUN=R43``, say).

============================= ==================================================
Command                       Result
============================= ==================================================
``make picture``              image of the placed design
``make picture-final``        image of the routed design
``make doc-picture``          small image of the base's routed layout for the
                              documents
``make doc-picture-RELEASE``  the same image of release 1.1 (``eco``), the
                              grade (``grade``), release 1.3 (``lp``), release
                              1.4 (``spare``, spare modules ringed in red),
                              release 1.5 (``metal``, used spares as yellow
                              discs) or release 1.6 (``compact``, spare modules
                              ringed in red)
============================= ==================================================
