041: Releases 1.0 to 2.1 rebuilt after release 3.0's flow changes
=================================================================

Release 3.0 changed scripts that the earlier releases share: the
partition's floorplan (the area sum and the pin placement moved into
``flow/dpd_path/outline.tcl``), the placement of the read-data registers
and the row search of ``flow/common/rows.tcl``, the settings files read
after ``setup.tcl``, and the top's clock report. To show that the earlier
releases still rebuild as they were signed off, their layouts were built
again from a clean checkout of 63bd18d with an empty build folder, with no
sign-off run (``make path-route path-views``, then ``top-route top-gds
r11-layout r20-path r20-layout`` and ``r12-path r12-layout r13-path
r13-layout r21-layout``, each a make call of its own where a later stage
reads views of an earlier one).

``sha256sum -c flow/release_checksums.sha256`` passed on all 36 final files
of releases 1.0 to 2.0 (routed DEF, netlist, SPEF and GDS of both levels,
the ECO results of releases 1.1 and 1.3 included), and the eight final files
of release 2.1 equal the checksums of run 035. The sign-off of runs 026, 030
and 035 therefore still holds for the layouts that the committed files
build.
