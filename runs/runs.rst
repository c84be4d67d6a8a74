Runs
====

One row per run that decided something. Timing is at SS 0.63 V 100 C with scan flops,
5% OCV and 20 ps uncertainty; placed runs use an ideal clock. Hold, DRC and routing
figures stand blank until a run reaches that stage. Records of the runs are the other
files in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Utilization
     - Record
   * - synth-4s-a
     - first full RTL, 4 slices
     - synthesis
     - 213,138
     - 
     - 
     - 
     - 
     - 
     - 
     - synth_slice_count
   * - place-4s-a
     - first full RTL, 4 slices
     - placement
     - 
     - -541
     - -849
     - 
     - 
     - 
     - 81.9%
     - synth_slice_count
   * - place-4s-b
     - d84279a, 4 slices
     - placement
     - 169,129
     - -211
     - -331
     - 
     - 0
     - 
     - 76.0%
     - synth_slice_count
   * - place-4s-c
     - 970a98d, 4 slices
     - placement
     - 181,057
     - -353
     - -328
     - 
     - 0
     - 
     - 77.3%
     - synth_slice_count
   * - place-2s-a
     - 970a98d, 2 slices
     - placement
     - 102,657
     - +13.8
     - 0
     - 
     - 0
     - 
     - 62.4%
     - place_two_slices
   * - place-2s-d
     - 34bbeb6 flow, RTL under edit
     - placement
     - 104,888
     - +19.6
     - 0
     - 
     - 0
     - 
     - 62.3%
     - place_two_slices
