RTL comparison with cloned registers
====================================

Run closure_2 failed signoff's ``rtl`` check on its routed netlist: 3,508 of
6,913 registers' next states differed from the RTL, and 14 read-address and
read-enable inputs of the two window SRAMs found no partner. The same check
had passed on the floorplan database, and ``equiv`` against the synthesized
netlist passed on the routed one. We ran ``signoff run --only rtl`` with
``-D results=`` on earlier databases of the same run, and on two edited
copies, to find the step that breaks it.

.. list-table::
   :header-rows: 1

   * - Database of closure_2
     - Registers
     - SRAM inputs
   * - after global placement without I/O (before cloning and stitching)
     - 6,150 of 6,150 proved
     - 726 of 726 proved
   * - after global placement (628 clones, chains stitched)
     - 3,508 of 6,913 differ
     - 14 differ
   * - after placement repair, after the clock tree
     - 3,508 of 6,913 differ
     - 14 differ
   * - after global placement, clones renamed ``NAME_cloneN$_DFF_P_``
     - 3,508 of 6,913 differ
     - 14 differ
   * - after global placement, every scan input disconnected
     - 3,508 of 6,913 differ
     - 14 differ
   * - after global placement, the 628 clones folded back into their
       originals (loads moved back, clones deleted)
     - 6,150 of 6,150 proved
     - 726 of 726 proved

The check lists every clone as a register "only in the final netlist" and
leaves it unpaired. Everything that a clone feeds then differs, and so do
about 400 registers that synthesis had renamed and that were paired by
function before cloning. With the clones folded back, and no other change,
the check passes. Scan stitching has no part in it.

``signoff help function`` says that cloned registers are handled by both
comparisons, and ``equiv`` does pair them against the synthesized netlist.
The ``rtl`` check does not, so its row in ``signoff/pending`` is a tool
fault. Each clone is an exact copy made by ``flow/clone.tcl``, and the
cloning check now proves that on every database it reads
(``clone_identity``): the same cell function as the original and the same
source on every input but the scan input, traced up through buffers and the
clock tree, and the same output inverter. On closure_2's routed database all
628 clones match. The check was seen to fail on a copy where one clone's
data input was moved to another register's data net
(``tests/cases/cloning/run.sh``).

Not done: the clones were not named after any other convention, and the
folded copy was used only for this diagnosis.
