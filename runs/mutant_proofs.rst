Equivalence of surviving mutants
================================

Of release 1.4's surviving mutants, slice mutant 110 was the one that no test of ours
killed at first. It leaves index way 1 never free when a close update chooses its way,
which matters only for a set whose way 0 is valid and not recently used while way 1 is
invalid. No functional input reaches that state (Verification, section Coverage and
mutants), so we tried to prove the mutant equivalent.

``make mutant-proof MUTANT_PROOF=slice_110`` synthesizes the slice from a copy of the RTL
with the case's patch and proves it against ``rtl/`` with the slice's own equivalence job,
as ``make equiv-slice`` proves the synthesized slice. The run at 4933069 ended in 16
seconds with a difference (exit 1). It found the first differing output at bit 22 of index
way 0's write data (``u_index.u_way0.u_sram.g_macro.u_macro.wd_in[22]``), and named the
close unit's way register (``u_close/write_way_q``) as the point where the two designs part.
The checker's own lines are kept with its job in the tools folder.

The checker compares the SRAM macros at their pins and takes their read data as free
inputs. A read word of way 0 valid and not recently used, with way 1 invalid, is therefore
allowed, and the close update then writes its entry into way 0 instead of way 1. Whether
the index can hold such a set depends on what the sweep and the close updates have written
into the SRAMs, which the proof does not model.

.. list-table::
   :header-rows: 1

   * - mutant
     - proof
     - result
   * - slice 110
     - slice from the patched copy against ``rtl/``, SRAM macros at their pins
     - difference at index way 0's write data (exit 1), so not proved

The mutant was not proved equivalent, and a proof that modelled the SRAMs' contents was
not tried. It is killed instead by a check of the close update's way in test mode, where
the index reads come from the collars' capture registers (Verification, section Coverage
and mutants).
