Scapolite-KTF release notes (draft)
===================================

This draft describes the hand-off of ``ktf`` as it stands. It will be
completed at release, when the block is signed off.

Status
------

The hand-off is written from the routed layout of the RTL of ``971c91a``,
which the flow's stages built, with the repair step after global routing,
with no ECO. That layout is not signed off. The whole sign-off run on it
passes routing, the GDS rules, LVS, crossings, equivalence, gate-level
simulation, power, IR drop and the function checks, and leaves size, slack,
clocks and electrical open: setup misses by 27.4 ps (SS) on 71 register
endpoints (the outputs meet, and hold meets at every corner), 7 pins exceed
the slew limit at SS and one pin its capacitance limit, and 12 of 861 clk
port registers lie outside their band. The release run has not been made.
The views are complete and read back, so that you can start integration with
them, but their timing is that of a layout that still misses.

Contents
--------

``make views`` writes the hand-off folder and its manifest. The views and
their use are described in Scapolite-KTF integration notes, section The views.

=====================  =====================================================
Item                   Files
=====================  =====================================================
Layout                 ``ktf.gds``
Abstract               ``ktf.lef``
Timing models          ``ktf_ss.lib``, ``ktf_ff.lib``, ``ktf_tt.lib``
Parasitics             ``ktf_ss.spef``, ``ktf_ff.spef``, ``ktf_tt.spef``
Netlists               ``ktf.v``, ``ktf_physical.v``
Constraints            ``ktf_func.sdc``, ``ktf_shift.sdc``
Named items            slice placement script, reference model,
                       Scapolite-KTF interface and specification, integration
                       notes
Manifest               ``MANIFEST`` and its checksums ``MANIFEST.sha256``
=====================  =====================================================

Read-back
---------

Every view is read back by the tool that the chip uses for it, and the build
fails on a view that cannot be written or read.

==================  =================================================================
View                Read-back
==================  =================================================================
GDS                 KLayout: one top cell ``ktf``, extent equal to the abstract's
                    outline, fillers, taps, the 10 SRAMs, no empty cell but the SRAMs
LEF and Liberty     OpenROAD, at each corner: the platform's technology, cell and SRAM
                    LEFs with the abstract, the platform's libraries with the model,
                    and a wrapper linked around ``ktf``. Pins, supply pins,
                    obstructions and keep-out are compared with the final database,
                    the model's pins with the abstract's, and every clocked
                    ``axil_*`` arc must count from ``axi_clk``
Netlist, SPEF, SDC  OpenSTA, for each mode at SS: the netlist linked, every driver
                    with a load annotated, both clocks defined, the mode timed
LVS netlist         OpenROAD: linked with the platform's LEFs alone, as many instances
                    as the final database, every supply pin connected
Manifest            every file's checksum
==================  =================================================================

A read-back log may hold no error and no warning other than those that the
integration notes explain.

Each read-back was seen to fail on a damaged copy of its view:

=================================================  ==========================================
Damaged view                                       Read-back result
=================================================  ==========================================
GDS cut at 80 MB                                   KLayout: unexpected end of file
LEF cut after 3,000 lines                          OpenROAD: ODB-0292, LEF data discarded
Liberty cut at 300 kB                              OpenSTA: STA-0164, syntax error
Liberty with an ``axil_wvalid`` arc from ``clk``   AXI4-Lite timing fails on ``axil_wvalid``
Netlist cut after 200,000 lines                    OpenSTA: syntax error
SPEF cut at 100 MB                                 OpenSTA: syntax error
SPEF without one net                               one driver with a load has no parasitics
SDC without ``axi_clk``                            clocks ``clk`` alone
LVS netlist without one ``VDD`` connection         one supply pin unconnected
Hand-off item with one line added                  checksum differs from the manifest
=================================================  ==========================================

Known limitations
-----------------

- ASAP7 has one set of extraction rules, so the three SPEF files are equal.
- The SRAM views have a typical corner only. SS and FF figures on SRAM paths,
  and the SRAM power, are estimates.
- The SRAM cells of the GDS are empty, as the platform has no layout for
  them.
- The timing models hold leakage only. The block's dynamic power is the
  estimate of sign-off's power check.
- Ports that nothing reads, and outputs that a tie cell drives, have no arcs
  in the timing models.
