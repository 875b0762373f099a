Marina-TRG
==========

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   integration
   budgets
   release_notes
