Project checks seen to fail
===========================

Every check that the project writes was run once on a bad input and failed.
The bad inputs were made in scratch copies and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it reported
   * - ``tb/ddrs_tb.sv``
     - a wrong expected sample, a double B response from a registered
       ``bready``, a missing output, a wrong latency in a later segment, a
       truncated case file, a response without a request, an AXI4-Lite output
       driven from ``clk``
     - the mismatching sample or response, "second B response", "output
       missing", the latency mismatch, the length check, and the clock-edge
       check, each failing the run
   * - ``model/test_model.py``
     - 18 deliberate breakages of the model, one or two per test
     - every affected test failed
   * - ``model/gen_cases.py --check``, ``model/gen_tables.py --check``
     - an edited vector file, a broken copy of the table package
     - "differs from the generator output"
   * - ``flow/check_design.tcl``
     - a constraint naming a missing port, an output without delay, a macro
       left overlapping another, a disconnected VDD pin
     - "port 'epoc' not found", the unconstrained endpoint, the illegal
       macro, the unconnected supply
   * - ``scripts/check_floorplan.py``
     - a database with a rotated SRAM, a pin on the wrong edge and the M7
       reservation shifted by one track
     - 6 items failed, exit 1
   * - ``flow/scan_swap.tcl``, ``flow/scan_stitch.tcl``
     - a foreign DFFHQx4 flop, an unswapped or unplaced database, an unmatched
       exclusion pattern, a second stitch, a cut SI connection
     - an error naming each case ("chain 2 traces to 5 flops")
   * - ``scripts/scan_shift_check.py``
     - a netlist with two SI connections of chain 3 swapped, and a missing
       netlist
     - "chain 3 FAIL, 155 of 306 bits wrong", exit 1
