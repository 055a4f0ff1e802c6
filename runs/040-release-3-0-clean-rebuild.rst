040: Release 3.0 layouts rebuilt from a clean checkout
======================================================

``make r30-layout`` was run in a clean checkout of af03600 with an empty
build folder, to show that run 039's layouts rebuild from the committed
files alone. It took both levels from synthesis to GDS in about four
minutes, and every file compared came out byte-identical to the working
build of run 039 (SHA-256):

.. list-table::
   :header-rows: 1

   * - Level
     - Files compared
   * - dpd_path
     - ``synth_path/dpd_path.v``, ``3_place.def``, ``6_final.def``,
       ``6_final.gds``, ``views/dpd_path.lef`` and the slow, typical and
       fast timing views
   * - dpd_top
     - ``synth/dpd_top.v``, ``3_place.def``, ``6_final.def``, ``6_final.gds``,
       ``6_final.v``

The sign-off of run 039 therefore holds for the layouts that the committed
files build. Not run here: the sign-off command itself, which read the same
files in run 039.
