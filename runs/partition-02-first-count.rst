First synthesis: cell count and the engine count
================================================

The whole partition was synthesized at four engines, at the slow corner with
the real clock, from the first complete RTL. The count came out at about four
times the plan.

The synthesis report gave 147,333 cells, 26,688 of them registers, and
25,411 um2 including the SRAMs, with the clock missed by 8 ps on the
synthesis estimate of the layout (log excerpt in the tools' run record).

Units synthesized alone for area (no timing), to see where the size is:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ordering unit
     - 67,740
     - 11,287
   * - of which pending-update buffer
     - 41,188
     - 5,644
   * - of which read logs
     - 18,551
     - 2,872
   * - template engine (each of 4)
     - 14,189
     - 2,915
   * - prefix pass
     - 5,442
     - 1,657
   * - dictionary crossbar
     - 4,000
     - 1,261

The pending-update buffer is dominated by its selects: four 56-way forward
selects of 64 bits and four 56-way drain selects of 74 bits. The read logs
cost four write ports times 256 key comparators. Each engine carries a
16 x 64 operand buffer, a 256-bit copy of the descriptors' last bits, a
32-byte queue with an arbitrary-rotation read, and a 190-bit done register.

Neither engine count lands near the planned 26,000 cells, so the plan's size
is corrected and the count is set by what fits under the size limit with
margin. Three engines cut every per-engine and per-tag structure by a quarter
and still meet the throughput goal (8 cycles a message, 24 engine-cycles).
The pending entries become a FIFO for each engine, so only the heads drain,
and the engine loses the last-bit copy, half of its operand buffer and its
done register. The result is recorded in the next synthesis run.
