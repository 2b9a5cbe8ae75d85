.. ===========================================================================
.. README.rst : final revision patch of Dingle-TPS
.. ===========================================================================

===========================
Dingle-TPS Final Revision
===========================

1 Patch
=======

The final revision adds the height-step barrier of the Dingle-TPS
Specification, section 9. Its RTL and testbench are kept as final.patch, a
unified diff of rtl/ and tb/ against the last commit, so that the base RTL in
this repository still builds as it is. The model, the case generator and the
documents hold both revisions and are not patched.

The files here are listed below.

================  ==========================================================
File              Content
================  ==========================================================
final.patch       RTL and testbench of the final revision, generated
make_patch.sh     writes final.patch from an edited source copy
================  ==========================================================

2 Build
=======

make final-rtl takes rtl, tb, tests, model, doc and design.json from the last
commit into build/final/src and applies final.patch there. It then writes the
final revision's cases into the copy's tests/cases with
tests/gen/make_final_cases.py, which runs the copy's model with
``--revision final``, and points the copy's design.json at the copy. The
expected outputs of the barrier cases are therefore made at build time and
are not committed. signoff/dingle_tps_final.toml names that design.json.

The commands below run from the repository root.

========================  ==================================================
Command                   Action
========================  ==================================================
make final-rtl            builds the patched copy in build/final/src
make final-lint           lints the final RTL as make lint does
make final-function       the sign-off command's lock, design and bench
                          checks on the final RTL
make final-gds            the final revision's layout on the base floorplan
make final-checks         macros, outline and grid against the base, growth,
                          utilisation and the layout checks
make final-compare        both revisions' benches on the workload, their
                          output streams compared beat by beat
make final-views          the final revision's views in build/views_final
make signoff-final        all of the above, then the sign-off command with
                          signoff/dingle_tps_final.toml
eco/make_patch.sh         writes final.patch again from build/final/src
========================  ==================================================

3 Changes
=========

To change the final revision, edit the copy in build/final/src and run
eco/make_patch.sh before the next make final-rtl, which discards the copy.
The patch must apply to the last commit, so it is written again whenever
rtl/ or tb/ changes in the base.
