Runs
====

Every run that decided something, in the order it was made. Slack is the worst setup slack at SS
and the worst hold slack at FF in func, in ps. Placed runs time ideal clocks with estimated
parasitics, so their hold column says little. Routed runs give the sign-off command's own figures
where a sign-off run was made, and the flow's final timing otherwise (marked "flow"). Area is the
standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - `slice-place-1 <slice_place_1.rst>`_
     - 2509c1d
     - exu_slice
     - global placement
     - +47.9
     - 0
     - -4.7
     - n/a
     - n/a
     - 3,746
   * - shuffle-place-1
     - 2509c1d
     - exu_shuffle
     - global placement
     - +70.2
     - 0
     - -5.0
     - n/a
     - n/a
     - 2,520
   * - `top-place-1 <top_place_1.rst>`_
     - 00fcaea
     - cabrera_exu
     - detailed route failed
     - -86.2 placed, -202.8 global route
     - -18.0 ns placed
     - +5.4
     - none over full capacity
     - 1,316 pins without access
     - 3,672
   * - `slice-signoff-1 <slice_signoff_1.rst>`_
     - 18b0c1f
     - exu_slice
     - GDS, whole sign-off
     - +30 (flow)
     - 0
     - +7 (flow)
     - 0
     - 0
     - 4,084
   * - `top-place-2 <top_place_2.rst>`_
     - 87c88ac to 685bfbf
     - cabrera_exu
     - GDS, timing and drop checks
     - +6.4
     - 0
     - +6.1
     - none over full capacity
     - 0
     - 3,198
   * - `slice-signoff-2 <slice_signoff_2.rst>`_
     - cb40750
     - exu_slice
     - GDS, whole sign-off
     - +7.2
     - 0
     - +2.3
     - 0
     - 0
     - 4,084
   * - shuffle-signoff-2
     - cb40750
     - exu_shuffle
     - GDS, whole sign-off
     - +16.8
     - 0
     - +6.1
     - 0
     - 0
     - 2,978
   * - top-final-1
     - 6ecebd2
     - cabrera_exu
     - GDS, whole sign-off (see the README)
     - +11.6 (flow)
     - 0
     - +5.7 (flow)
     - none over full capacity
     - 0
     - 4,467 at floorplan
   * - top-final-2
     - 39e738d
     - cabrera_exu
     - GDS, west pins clear of the north-west corner
     - +16.5 (flow)
     - 0
     - +4.5 (flow)
     - none over full capacity
     - 0
     - 4,467 at floorplan
   * - `slice-signoff-3 <signoff_3.rst>`_
     - 2be6572
     - exu_slice
     - GDS, whole sign-off, SIGNOFF PASS
     - +10.9
     - 0
     - +7.2
     - 0
     - 0
     - 4,150
   * - `shuffle-signoff-3 <signoff_3.rst>`_
     - fbc0803
     - exu_shuffle
     - detailed route failed (5,050 violations), GDS regardless
     - n/a
     - n/a
     - n/a
     - 8 edges over adjusted capacity
     - 5,050
     - 3,044
   * - `shuffle-signoff-3 <signoff_3.rst>`_
     - 1ab4edb
     - exu_shuffle
     - GDS, whole sign-off, SIGNOFF PASS
     - +11.3
     - 0
     - +9.5
     - 0
     - 0
     - 3,062
   * - `top-signoff-3 <signoff_3.rst>`_
     - f0c6142
     - cabrera_exu
     - GDS, whole sign-off, every check met, stale pending rows
     - +5.9
     - 0
     - +8.8
     - none over full capacity
     - 0
     - 5,486
   * - `top-signoff-3 <signoff_3.rst>`_
     - e4874d0
     - cabrera_exu
     - GDS, whole sign-off, SIGNOFF PASS
     - +5.9
     - 0
     - +8.8
     - none over full capacity
     - 0
     - 5,486
   * - `signoff-4 <signoff_4.rst>`_
     - c4c7da3
     - exu_slice
     - make signoff from a clean checkout, SIGNOFF PASS
     - +10.9
     - 0
     - +7.2
     - 0
     - 0
     - 4,150
   * - `signoff-4 <signoff_4.rst>`_
     - c4c7da3
     - exu_shuffle
     - make signoff from a clean checkout, SIGNOFF PASS
     - +11.3
     - 0
     - +9.5
     - 0
     - 0
     - 3,062
   * - `signoff-4 <signoff_4.rst>`_
     - c4c7da3
     - cabrera_exu
     - make signoff from a clean checkout, SIGNOFF PASS; project checks failed (top SPEF not built)
     - +6.7
     - 0
     - +3.4
     - none over full capacity
     - 0
     - 5,510
   * - `final-slice-1 <final_revision_1.rst>`_
     - 1b3b7fe
     - exu_slice (final)
     - ECO start from the base floorplan, final timing
     - -4.0 (flow)
     - -4.7 (flow)
     - +3.3 (flow)
     - 0
     - 0
     - n/a
   * - `final-slice-2 <final_revision_1.rst>`_
     - f137b20
     - exu_slice (final)
     - GDS, whole sign-off, SIGNOFF PASS
     - +10.5
     - 0
     - +7.4
     - 0
     - 0
     - 4,601
   * - `final-top-1 <final_revision_1.rst>`_
     - f137b20
     - cabrera_exu (final)
     - GDS, final timing (flow)
     - +22.3 (flow)
     - 0
     - +6.8 (flow)
     - none over full capacity
     - 0
     - n/a
   * - `signoff-4 <signoff_4.rst>`_
     - 28ee1e0
     - exu_slice
     - second make signoff, SIGNOFF PASS
     - +10.9
     - 0
     - +7.2
     - 0
     - 0
     - 4,150
   * - `signoff-4 <signoff_4.rst>`_
     - 28ee1e0
     - exu_shuffle
     - second make signoff, record failed (power 3.99 against 5.44 mW)
     - +11.3
     - 0
     - +9.5
     - 0
     - 0
     - 3,062
   * - `signoff-4 <signoff_4.rst>`_
     - 4d1b0fe
     - exu_shuffle
     - whole sign-off, SIGNOFF PASS
     - +11.3
     - 0
     - +9.5
     - 0
     - 0
     - 3,062
   * - `final-top-1 <final_revision_1.rst>`_
     - f137b20
     - cabrera_exu (final)
     - sign-off of slack, electrical, frozen and goals only
     - +26.6
     - 0
     - +6.9
     - none over full capacity
     - n/a
     - n/a
   * - `signoff-4 <signoff_4.rst>`_
     - 28ee1e0
     - cabrera_exu
     - second make signoff, levels failed (shuffle unit's run), project checks passed
     - +6.7
     - 0
     - +3.4
     - none over full capacity
     - 0
     - 5,510
   * - `release-1 <release_1.rst>`_
     - b1ff2e1
     - cabrera_exu (final)
     - first whole sign-off, ``--record``, SIGNOFF PASS
     - +26.6
     - 0
     - +6.9
     - 0
     - 0
     - 5,358
   * - `release-1 <release_1.rst>`_
     - 07eabaf
     - exu_slice
     - make signoff with ``--release``, SIGNOFF PASS
     - +10.9
     - 0
     - +7.2
     - 0
     - 0
     - 4,150
   * - `release-1 <release_1.rst>`_
     - 07eabaf
     - exu_shuffle
     - make signoff with ``--release``, SIGNOFF PASS
     - +11.3
     - 0
     - +9.5
     - 0
     - 0
     - 3,062
   * - `release-1 <release_1.rst>`_
     - 07eabaf
     - cabrera_exu
     - make signoff with ``--release``, SIGNOFF PASS, project checks passed
     - +6.7
     - 0
     - +3.4
     - 0
     - 0
     - 5,510
   * - `release-1 <release_1.rst>`_
     - 07eabaf
     - exu_slice (final)
     - make signoff with ``--release``, SIGNOFF PASS
     - +10.5
     - 0
     - +7.4
     - 0
     - 0
     - 4,601
   * - `release-1 <release_1.rst>`_
     - 07eabaf
     - cabrera_exu (final)
     - make signoff with ``--release``, SIGNOFF PASS, project checks passed
     - +26.6
     - 0
     - +6.9
     - 0
     - 0
     - 5,358
   * - `final-spares-1 <final_spares_1.rst>`_
     - d42d45d
     - cabrera_exu (final), layout a
     - final timing, spares fixed before the timing-driven placement
     - -23.1 (flow)
     - -42.5 (flow)
     - +6.6 (flow)
     - none over full capacity
     - 0
     - n/a
   * - `final-spares-1 <final_spares_1.rst>`_
     - d42d45d to 4c3c957
     - cabrera_exu (final), layouts b to e
     - final timing, each missing setup (``runs/final_spares_1.rst``)
     - -6.6 to -55.4 (flow)
     - -11.2 to -123.4 (flow)
     - +5.6 to +9.2 (flow)
     - none over full capacity
     - 0
     - n/a
   * - `final-spares-1 <final_spares_1.rst>`_
     - b583f96
     - cabrera_exu (final), layout f
     - final timing, load-return handshake beside its pins
     - +22.4 (flow)
     - 0
     - +6.8 (flow)
     - none over full capacity
     - 0
     - n/a
   * - `final-spares-1 <final_spares_1.rst>`_
     - 4c3c957
     - exu_slice (final), layout g
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS
     - +17.9
     - 0
     - +9.2
     - 0
     - 0
     - 4,611
   * - `final-spares-1 <final_spares_1.rst>`_
     - 4c3c957
     - cabrera_exu (final), layout g
     - GDS, whole sign-off with ``--record``: 29 checks passed, levels failed on a shuffle GDS written again; levels passed alone after the shuffle unit's run
     - +27.0
     - 0
     - +4.6
     - 0
     - 0
     - 5,376
   * - `eco1-1 <eco1_1.rst>`_
     - 4c3c957
     - cabrera_exu (eco1)
     - metal-only ECO and final timing, 56 spares, 0 cells changed
     - +26.0 (flow)
     - 0
     - +4.6 (flow)
     - n/a
     - 0
     - n/a
   * - `eco1-1 <eco1_1.rst>`_
     - 2e85e7a
     - cabrera_exu (eco1)
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS, 0 cells changed, 141 nets rerouted
     - +25.9
     - 0
     - +4.6
     - 0
     - 0
     - 5,376
   * - `eco1-1 <eco1_1.rst>`_
     - ddd0bbe
     - cabrera_exu (eco1)
     - drc check alone with seeds 1 and 2, PASS both; with the whole run about 419 of 1,190 windows
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 5,376
   * - `release-1.1 <release_1_1.rst>`_
     - 4d9c3d1
     - exu_slice
     - make signoff with ``--release``, SIGNOFF PASS
     - +10.9
     - 0
     - +7.2
     - 0
     - 0
     - 4,150
   * - `release-1.1 <release_1_1.rst>`_
     - 4d9c3d1
     - exu_shuffle
     - make signoff with ``--release``, SIGNOFF PASS
     - +11.3
     - 0
     - +9.5
     - 0
     - 0
     - 3,062
   * - `release-1.1 <release_1_1.rst>`_
     - 4d9c3d1
     - cabrera_exu
     - make signoff with ``--release``, SIGNOFF PASS; project checks passed but the flat check's view comparison (pending, up to 4.2 ps optimistic)
     - +6.7
     - 0
     - +3.4
     - 0
     - 0
     - 5,510
   * - `release-1.1 <release_1_1.rst>`_
     - 4d9c3d1
     - exu_slice (final, spares)
     - make signoff with ``--release``, SIGNOFF PASS
     - +17.9
     - 0
     - +9.2
     - 0
     - 0
     - 4,611
   * - `release-1.1 <release_1_1.rst>`_
     - 4d9c3d1
     - cabrera_exu (final, spares)
     - make signoff with ``--release``, SIGNOFF PASS; project checks passed but the flat check's view comparison (pending, up to 4.2 ps optimistic)
     - +27.0
     - 0
     - +4.6
     - 0
     - 0
     - 5,376
   * - `release-1.1 <release_1_1.rst>`_
     - 4d9c3d1
     - cabrera_exu (eco1)
     - make signoff with ``--release``, SIGNOFF PASS, 0 cells changed, 141 nets rerouted; project checks passed but the flat check's view comparison (pending, up to 4.2 ps optimistic)
     - +25.9
     - 0
     - +4.6
     - 0
     - 0
     - 5,376
   * - `claim-reset-1 <claim_reset_1.rst>`_
     - 3efa1de
     - cabrera_exu
     - routed and final timing with the room claim and the AXI reset synchronizer
     - +24.4 (flow)
     - 0
     - +6.3 (flow)
     - 0
     - n/a
     - 5,382
   * - `claim-reset-1 <claim_reset_1.rst>`_
     - c2813ca
     - cabrera_exu
     - whole sign-off run with ``--record``, SIGNOFF FAIL on faults (the planted late shuffle row caught, but the latency checker's line not printed)
     - +25.1
     - 0
     - +6.3
     - 0
     - 0
     - 5,382
   * - `claim-reset-1 <claim_reset_1.rst>`_
     - c2813ca
     - cabrera_exu (final)
     - whole sign-off run stopped after electrical failed (rebuffer7698/A 339.7 ps against 320 ps at SS)
     - n/a
     - 0
     - n/a
     - 0
     - n/a
     - 5,497
   * - `claim-reset-1 <claim_reset_1.rst>`_
     - 176fe45
     - cabrera_exu (final)
     - routed and final timing with the slew swap in the timing ECO
     - +6.4 (flow)
     - 0
     - +7.3 (flow)
     - 0
     - n/a
     - 5,497
   * - `claim-reset-1 <claim_reset_1.rst>`_
     - 176fe45
     - cabrera_exu (eco1)
     - metal-only ECO and final timing, 56 spares, map unchanged
     - +5.8 (flow)
     - 0
     - +7.4 (flow)
     - n/a
     - 0
     - n/a
   * - `claim-reset-1 <claim_reset_1.rst>`_
     - 3efa1de
     - exu_slice
     - whole sign-off run with ``--record``, SIGNOFF PASS
     - +10.9
     - 0
     - +7.2
     - 0
     - 0
     - 4,150
   * - `claim-reset-1 <claim_reset_1.rst>`_
     - 3efa1de
     - exu_shuffle
     - whole sign-off run with ``--record``, SIGNOFF PASS
     - +11.3
     - 0
     - +9.5
     - 0
     - 0
     - 3,062
   * - `claim-reset-1 <claim_reset_1.rst>`_
     - 3efa1de
     - exu_slice (final)
     - whole sign-off run with ``--record``, SIGNOFF PASS
     - +17.9
     - 0
     - +9.2
     - 0
     - 0
     - 4,611
   * - `claim-reset-1 <claim_reset_1.rst>`_
     - b7172c8
     - cabrera_exu
     - whole sign-off run with ``--record``, SIGNOFF PASS
     - +25.1
     - 0
     - +6.3
     - 0
     - 0
     - 5,382
   * - `claim-reset-1 <claim_reset_1.rst>`_
     - 176fe45
     - cabrera_exu (final)
     - whole sign-off run with ``--record``, SIGNOFF PASS
     - +7.2
     - 0
     - +7.3
     - 0
     - 0
     - 5,497
   * - `claim-reset-1 <claim_reset_1.rst>`_
     - 176fe45
     - cabrera_exu (eco1)
     - whole sign-off run with ``--record``, SIGNOFF PASS, 0 cells changed, 141 nets rerouted
     - +6.6
     - 0
     - +7.5
     - 0
     - 0
     - 5,497
