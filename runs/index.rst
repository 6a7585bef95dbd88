Runs
====

One row per run that decided something. Slack is in ps at the slow corner
(SS, 0.63 V, 100 C) for setup and at the fast corner for hold, with 5% OCV and
the specification's uncertainty. Runs before the clock tree use ideal clocks.
Overflow and DRC are blank until a run reaches global or detailed routing.
Area is the standard-cell area without taps, SRAMs or partitions.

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

Records: :doc:`001_pair_first_placement`, :doc:`002_pair_tree_trial`,
:doc:`003_top_first_placement`, :doc:`005_top_control_chain`,
:doc:`006_pair_routed`, :doc:`007_pair_signoff`, :doc:`008_top_route`.
