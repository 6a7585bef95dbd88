Runs
====

One row per run that decided something. Slack is in ps at the slow corner
(SS, 0.63 V, 100 C) for setup and at the fast corner for hold, with 5% OCV and
the specification's uncertainty. Runs before the clock tree use ideal clocks.
Overflow and DRC are blank until a run reaches global or detailed routing.
Area is the standard-cell area without taps, SRAMs or partitions.
Routed runs give sign-off's slack where sign-off timed them (runs 7, 11, 15,
16, 19, 20, 22, 24, 25, 28 to 31, 32c and 33 to 37), and else the flow's final report. A commit with a ``+`` means
changes on top of it that a later commit took in or dropped.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 14 8 9 8 8 6 8 9

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area um2
   * - 1
     - dtuq_pair
     - 451d305
     - placement repair
     - +70.5
     - 0
     - +5.6
     -
     -
     - 16,858
     -
   * - 2
     - dtuq_pair
     - 86871bc
     - tree, hold repair
     - +18.3
     - 0
     - +9.8
     -
     -
     - 21,767
     -
   * - 3
     - dtuq
     - 72780d6
     - placement repair
     - -219.7
     - -5,443
     - +1.6
     -
     -
     - 28,829
     - 4,749
   * - 4
     - dtuq_pair
     - 22eccc2
     - placement repair
     - +59.9
     - 0
     - +7.0
     -
     -
     - 18,673
     - 3,403
   * - 5
     - dtuq
     - 7bfa586
     - placement repair
     - +126.0
     - 0
     - +2.5
     -
     -
     - 19,951
     - 3,810
   * - 6
     - dtuq_pair
     - 9c372e8
     - routed, GDS
     - +39.7
     - 0
     - +10.6
     - 0
     - 0
     - 23,915
     - 3,810
   * - 7
     - dtuq_pair
     - 88b34d9
     - sign-off
     - +39.7
     - 0
     - +10.6
     - 0
     - 0
     - 23,915
     - 3,809
   * - 8
     - dtuq
     - cb23277+
     - global route
     -
     -
     -
     - 30,796
     -
     - 22,692
     -
   * - 9
     - dtuq
     - cb23277+
     - global route repair
     -
     -
     -
     - 1,349
     -
     - 44,851
     -
   * - 10
     - dtuq
     - a824999
     - GDS
     - +49.5
     - 0
     - +8.3
     - 2 edges
     - 0
     - 25,333
     - 4,232
   * - 11
     - dtuq_pair
     - 1242a3a
     - GDS, sign-off
     - +49.7
     - 0
     - +16.2
     - 0
     - 0
     - 23,481
     - 3,769
   * - 12
     - dtuq
     - a6bc0cb+
     - tree
     -
     -
     -
     -
     -
     -
     -
   * - 13
     - dtuq
     - a6bc0cb+
     - GDS
     - +46.2
     - 0
     - +13.9
     - 0
     - 0
     - 25,782
     - 4,293
   * - 14
     - dtuq
     - a6bc0cb+
     - global route
     -
     -
     -
     -
     -
     -
     -
   * - 15
     - dtuq
     - 72cb6f1+
     - GDS
     - +13.1
     - 0
     - +5.7
     - 0
     - 0
     - 26,291
     -
   * - 16
     - dtuq
     - 2ad0141+
     - GDS
     - +9.8
     - 0
     - +9.1
     - 0
     - 0
     - 27,613
     -
   * - 17
     - dtuq
     - 2ad0141+
     - repair after routing
     - -12.5
     -
     - +5.4
     -
     -
     -
     -
   * - 18
     - dtuq
     - 194918f
     - GDS, sign-off
     - +77.3
     - 0
     - +15.9
     - 0
     - 0
     - 26,507
     -
   * - 19
     - dtuq
     - 28e97ec
     - GDS, sign-off
     - +4.2
     - 0
     - +8.9
     - 0
     - 0
     - 26,905
     -
   * - 20
     - dtuq_pair
     - 5f4c175
     - GDS, sign-off timing
     - +52.4
     - 0
     - +9.6
     - 0
     - 0
     - 21,901
     - 3,632
   * - 21
     - dtuq
     - 669b0fc
     - routing repair, stopped (figures at global routing)
     - +8.9
     - 0
     - +18.9
     -
     -
     -
     -
   * - 21b
     - dtuq
     - d100c44
     - GDS, sign-off timing
     - -2.0
     - -2
     - +2.5
     - 0
     - 0
     - 27,842
     -
   * - 22
     - dtuq
     - 344cfea
     - GDS, sign-off timing
     - +4.3
     - 0
     - +2.4
     - 0
     - 0
     - 26,297
     -
   * - 23
     - dtuq_pair ECO
     - 3b60ef1
     - late change ECO on run 11, GDS, sign-off in parts
     - +35.6
     - 0
     - +12.3
     - 0
     - 0
     - 23,662
     -
   * - 24
     - dtuq_pair
     - 9716ead
     - make signoff, whole sign-off run
     - +52.4
     - 0
     - +9.6
     - 0
     - 0
     - 21,901
     - 3,632
   * - 24
     - dtuq
     - 9716ead
     - make signoff, whole sign-off run
     - +18.5
     - 0
     - +5.8
     - 0
     - 0
     - 25,880
     - 4,352
   * - 25
     - dtuq_pair ECO
     - 96190e5
     - make signoff, whole sign-off run
     - +28.0
     - 0
     - +7.7
     - 0
     - 0
     - 22,079
     - 3,660
   * - 25
     - dtuq ECO
     - 96190e5
     - make signoff, sign-off run without DRC
     - +18.5
     - 0
     - +5.8
     - 0
     - not run
     - 25,880
     - 4,352
   * - 26
     - dtuq
     - 8dabbec+
     - GDS, from run 24's placement
     - +18.5
     - 0
     - +5.8
     - 0
     - 0
     - 25,880
     - 4,352
   * - 27
     - dtuq
     - 8dabbec+
     - GDS, from run 24's placement
     - -14.2
     - 
     - +5.9
     - 0
     - 
     - 
     - 
   * - 28
     - dtuq
     - ac04cab
     - GDS, from run 24's placement
     - +18.1
     - 0
     - +9.2
     - 0
     - 
     - 25,819
     - 4,347
   * - 29
     - dtuq_pair
     - ac04cab
     - make signoff, whole sign-off run
     - +52.4
     - 0
     - +9.6
     - 0
     - 0
     - 21,901
     - 3,632
   * - 29
     - dtuq
     - ac04cab
     - make signoff, whole sign-off run
     - +18.1
     - 0
     - +9.2
     - 0
     - 0
     - 25,819
     - 4,347
   * - 30
     - dtuq_pair ECO
     - ac04cab
     - make signoff, whole sign-off run
     - +28.0
     - 0
     - +7.7
     - 0
     - 0
     - 22,079
     - 3,660
   * - 30
     - dtuq ECO
     - ac04cab
     - make signoff, whole sign-off run
     - +18.1
     - 0
     - +9.2
     - 0
     - 0
     - 25,819
     - 4,347
   * - 31
     - dtuq_pair
     - e65873c
     - make ci, make signoff and make handoff in one clean checkout
     - +52.4
     - 0
     - +9.6
     - 0
     - 0
     - 21,901
     - 
   * - 31
     - dtuq
     - e65873c
     - make ci, make signoff and make handoff in one clean checkout
     - +18.1
     - 0
     - +9.2
     - 0
     - 0
     - 25,819
     - 
   * - 31
     - dtuq_pair ECO
     - e65873c
     - make ci, make signoff and make handoff in one clean checkout
     - +28.0
     - 0
     - +7.7
     - 0
     - 0
     - 22,079
     - 
   * - 31
     - dtuq ECO
     - e65873c
     - make ci, make signoff and make handoff in one clean checkout
     - +18.1
     - 0
     - +9.2
     - 0
     - 0
     - 25,819
     - 
   * - 32c
     - dtuq
     - 62e25ef
     - whole sign-off run (record check failed)
     - +32.7
     - 0
     - +5.4
     - 0
     - 0
     - 26,257
     - 4,421
   * - 33
     - dtuq_pair
     - 3054e1f
     - make ci, make signoff and make handoff in one clean checkout
     - +52.4
     - 0
     - +9.6
     - 0
     - 0
     - 21,901
     - 
   * - 33
     - dtuq
     - 3054e1f
     - make ci, make signoff and make handoff in one clean checkout
     - +18.1
     - 0
     - +9.2
     - 0
     - 0
     - 25,819
     - 
   * - 33
     - dtuq_pair ECO
     - 3054e1f
     - make ci, make signoff and make handoff in one clean checkout
     - +28.0
     - 0
     - +7.7
     - 0
     - 0
     - 22,079
     - 
   * - 33
     - dtuq ECO
     - 3054e1f
     - make ci, make signoff and make handoff in one clean checkout
     - +18.1
     - 0
     - +9.2
     - 0
     - 0
     - 25,819
     - 
   * - 34
     - dtuq_pair
     - d6d257b
     - make ci, make signoff and make handoff in one clean checkout
     - +52.4
     - 0
     - +9.6
     - 0
     - 0
     - 21,901
     - 
   * - 34
     - dtuq
     - d6d257b
     - make ci, make signoff and make handoff in one clean checkout
     - +32.7
     - 0
     - +5.4
     - 0
     - 0
     - 26,257
     - 
   * - 34
     - dtuq_pair ECO
     - d6d257b
     - make ci, make signoff and make handoff in one clean checkout
     - +28.0
     - 0
     - +7.7
     - 0
     - 0
     - 22,079
     - 
   * - 34
     - dtuq ECO
     - d6d257b
     - make ci, make signoff and make handoff in one clean checkout
     - +32.7
     - 0
     - +5.4
     - 0
     - 0
     - 26,257
     - 
   * - 35
     - dtuq_pair
     - bbd0ba8
     - release 1.4: make ci, make signoff, make handoff and --release in one clean checkout
     - +52.4
     - 0
     - +9.6
     - 0
     - 0
     - 21,901
     - 
   * - 35
     - dtuq
     - bbd0ba8
     - release 1.4: make ci, make signoff, make handoff and --release in one clean checkout
     - +32.7
     - 0
     - +5.4
     - 0
     - 0
     - 26,257
     - 
   * - 35
     - dtuq_pair ECO
     - bbd0ba8
     - release 1.4: make ci, make signoff, make handoff and --release in one clean checkout
     - +28.0
     - 0
     - +7.7
     - 0
     - 0
     - 22,079
     - 
   * - 35
     - dtuq ECO
     - bbd0ba8
     - release 1.4: make ci, make signoff, make handoff and --release in one clean checkout
     - +32.7
     - 0
     - +5.4
     - 0
     - 0
     - 26,257
     - 
   * - 36
     - dtuq_pair
     - b6500fc
     - head timer mend; both states again from RTL, sign-off
     - +43.6
     - 0
     - +7.5
     - 0
     - 0
     - 21,997
     - 3,647.99
   * - 36
     - dtuq_pair ECO
     - b6500fc
     - late change on run 36's partition, repair of the new logic alone
     - +43.0
     - 0
     - +6.7
     - 0
     - 0
     - 22,177
     - 3,675.22
   * - 36
     - dtuq
     - b6500fc
     - partition clock pads beside the clock nodes
     - +33.0
     - 0
     - +5.4
     - 0
     - 0
     - 26,235
     - 4,333.63
   * - 36
     - dtuq ECO
     - b6500fc
     - the frozen top's layout on the changed partition
     - +33.1
     - 0
     - +5.4
     - 0
     - 0
     - 26,235
     - 4,333.63
   * - 37a
     - dtuq
     - bb71a60
     - FLOW_THREADS=7 in place of 8: other placement, global route stopped on congestion
     -
     -
     -
     - GRT-0232
     -
     -
     -
   * - 37
     - dtuq_pair
     - bb71a60
     - bench writes DTU_BYTES between DTUs; both states again from RTL, sign-off
     - +43.6
     - 0
     - +7.5
     - 0
     - 0
     - 21,997
     - 3,647.99
   * - 37
     - dtuq_pair ECO
     - bb71a60
     - late change on run 37's partition
     - +43.0
     - 0
     - +6.7
     - 0
     - 0
     - 22,177
     - 3,675.22
   * - 37
     - dtuq
     - bb71a60
     - as run 36, at FLOW_THREADS=8
     - +33.0
     - 0
     - +5.4
     - 0
     - 0
     - 26,235
     - 4,333.63
   * - 37
     - dtuq ECO
     - bb71a60
     - the frozen top's layout on the changed partition
     - +33.1
     - 0
     - +5.4
     - 0
     - 0
     - 26,235
     - 4,333.63

Records: :doc:`001_pair_first_placement`, :doc:`002_pair_tree_trial`,
:doc:`003_top_first_placement`, :doc:`005_top_control_chain`,
:doc:`006_pair_routed`, :doc:`007_pair_signoff`, :doc:`008_top_route`,
:doc:`009_pair_slvt_tree`, :doc:`010_top_clock_and_repair`,
:doc:`011_pair_routed_hold`, :doc:`012_top_grid_and_ports`,
:doc:`013_top_clock_structure`, :doc:`014_pair_eco`, :doc:`015_release`,
:doc:`016_port_registers`, :doc:`017_release_1_1`, :doc:`018_release_1_2`,
:doc:`019_port_buffers_again`, :doc:`020_surviving_mutants`,
:doc:`021_port_buffers_held`, :doc:`022_release_run_33`,
:doc:`023_release_run_34`, :doc:`024_hold_buffer_map`, :doc:`025_pair_hold_buffers`,
:doc:`026_release_1_4`, :doc:`027_head_timer`,
:doc:`028_dtu_size_between_dtus`.
