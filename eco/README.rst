.. ----------------------------------------------------------------------------
.. README.rst : proposed changes after RTL freeze
.. ----------------------------------------------------------------------------

Changes after freeze
====================

A change of function after RTL freeze is prepared here as a patch, which
``make`` applies to a copy of the frozen sources, so that the checkout keeps
building the released database.

======================  ========================================================
Folder or file          Content
======================  ========================================================
``eco.mk``              Make targets that apply a patch to a copy and run it
``r2_6/change.rst``     Proposed grouping of the delayed window (design review
                        row R2-6), its derivation, cost and review status
``r2_6/model.patch``    The reference model with the proposed grouping as an
                        option, its self-tests and the statistics run
======================  ========================================================

``make eco-r2-6-statistics`` runs the model's self-tests on the patched copy,
then the statistics run, which must pass with the proposed grouping and fail
with the grouping of the RTL. The change itself is not made: its review
stopped it (design review, rows R3-1 to R3-9).
