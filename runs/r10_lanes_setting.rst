r10: the lane count
===================

LANES was to be set from 6 to 8 after the first synthesis, to come nearest 50,000 cells. The
first synthesis at 8 lanes gave 80,354 cells (r01, r06). With the rotation stage built, the
same synthesis (``make synth NUM_CORES=4``, only the default of ``LANES`` in ``rtl/hoki_nda.sv``
changed) was run at each setting:

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area (um2)
     - clk_mac estimate after synthesis
   * - 8
     - 80,354
     - 14,267
     - 14,021.5
     - 31 ps short
   * - 7
     - 87,280
     - 15,959
     - 15,049.7
     - 4 ps short
   * - 6
     - 81,588
     - 15,359
     - 14,353.8
     - 21 ps short

Fewer lanes save no cells. At 6 lanes the rotation stage holds about 2,400 flops (the two-word
buffers of the weight, sample and gradient streams and the collecting side), against the 784
flops of the two lanes removed, and at 7 lanes its multiplexers need all eight offsets rather
than four. LANES therefore stays 8, which is also the fastest setting. At 8 lanes the stage
reduces to wires and the netlist is the one of r06, cell for cell.

The rotation stage was checked by its own unit bench (``tests/mac/run.sh --lanes N``), which
compares the whole written-back gradient with a reference model, checks that each gradient
word is read and written once per sample, and measures the rate and the loop distance: it
passes at 6, 7 and 8 lanes. The top-level bench passed all 18 items at 8 and at 6 lanes, with a
workload rate of 0.962 and 0.957. At 7 lanes the run at d = 64 overflows the read FIFO: the
bench's credit rate (73 x 7/8 of 256) supplies 0.209 lines/ns while ten dot cycles a sample
take at most 0.200, so 95% at d = 64 cannot be reached with 7 lanes. At 6 lanes the placed
design met timing (clk_mc +26.3 ps, clk_mac +46.2 ps, hold +17.8 ps).

Coverage, mutants and the layout beyond placement were not run below 8 lanes.
