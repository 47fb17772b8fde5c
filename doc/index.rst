Okra-TPF
========

Okra-TPF is a temporal-correlation prefetch engine for a memory-side cache, in ASAP7 at
850 MHz, built as a top level over four copies of one hardened slice.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   building
   verification
   design_review
   model_checking
