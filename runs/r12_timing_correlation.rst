Timing correlation between the flow and sign-off
================================================

Fast-corner hold at the top read +0.024 ns on r10's last global route,
-0.131 ns on the flow's final extraction and -0.065 ns at sign-off. r11 then
raised the hold patch target to 0.16 ns, which added 628 patch cells. We
looked for the causes on r11's routed top (commit ``9cf3bf7``) in scratch
OpenROAD sessions, func mode, changing one thing at a time, and read the
sign-off command's own scripts for its parasitics and timing.

What the sign-off command does differently
------------------------------------------

* It times with the platform's Liberty (release 0.1.3 of the cell library),
  while the flow read the kit's newer release 0.1.4 under libs.ref. The two
  differ in about 4,800 lines of delay tables and capacitance ranges.
* It sets every cut layer to the technology LEF's resistance before it
  extracts (20 ohm a via, 4 and 2.2 ohm on the top vias). The platform's RC
  script gives a tenth of that, and the flow's databases kept it, so the
  flow extracted with 2 ohm vias.
* It reads one corner a session. The flow's reports and repairs load slow and
  fast together.
* Its three SPEF files are one extraction with the kit's rules, as the flow's
  is, so the fast corner gets no lower capacitance.

Figures
-------

Worst fast-corner hold slack of r11's top, mode func:

.. list-table::
   :header-rows: 1

   * - Session
     - Liberty
     - Parasitics
     - Hold (ns)
   * - Flow, last global route (slow and fast loaded)
     - kit 0.1.4
     - estimate
     - +0.039
   * - Flow, final report (slow and fast loaded)
     - kit 0.1.4
     - flow extraction, 2 ohm vias
     - -0.012
   * - Scratch, slow and fast loaded
     - kit 0.1.4
     - sign-off extraction, 20 ohm vias
     - -0.024
   * - Scratch, fast alone
     - kit 0.1.4
     - flow extraction, 2 ohm vias
     - -0.033
   * - Scratch, fast alone
     - kit 0.1.4
     - sign-off extraction, 20 ohm vias
     - -0.044
   * - Sign-off command, fast alone
     - platform 0.1.3
     - sign-off extraction, 20 ohm vias
     - +0.012

So the Liberty release moves fast hold by 0.056 ns, the via resistance by
0.011 ns and a session with both corners loaded reads 0.021 ns better than
one with the fast corner alone. The rest, 0.051 ns from the last global route
to the final extraction, is the estimate against the extraction.

Fix
---

* The flow reads the platform's Liberty at every stage, as sign-off does.
* Each stage sets the cut layers to the technology LEF's resistance after the
  platform's RC script, for estimates and extraction alike.

The hold margin is to be set again from the correlation that the next build
with both fixes shows (run r13).
