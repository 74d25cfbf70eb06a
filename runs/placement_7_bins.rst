==================
Placement, 7 bins
==================

``make place`` on the 7-bin netlist (38,406 cells) ran through detailed
placement with the trial's floorplan. The cell area fell to 0.517 mm^2, so
the core that was sized for 46% at 8 bins is now 42.4% full (76.0% with the
SRAMs). The floorplan check lists that miss and the 1.68:1 aspect ratio.

Slow corner, ideal clocks, placement parasitics (``build/brx/place_timing.txt``)::

  wns max 0.000
  tns max 0.000
  worst slack max 0.170
  worst slack min 0.357
  u_uwd.bin[3].u_bin.component[14]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.673   11.503    0.170 (MET)
  u_process.u_header.g_stage[4].result[14]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_2)   11.668   11.461    0.207 (MET)
  u_uwd.bin[2].u_bin.group[2][20]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.671   11.412    0.260 (MET)

The worst paths are the detector's bin sums and the last FHT stage, all met
by at least 0.17 ns. The placed timing target (WNS no worse than -0.6 ns) is
met. The placed netlist is proved equal to the RTL with scan held off, and
the early sign-off (constraints and taps) passes on its DEF.

.. list-table::
   :header-rows: 1

   * - band
     - height
     - share of cell area
     - density
   * - south
     - 242.7 um
     - 51.4%
     - 53.2%
   * - middle
     - 218.3 um
     - 47.6%
     - 54.8%
   * - north
     - 27.9 um
     - 0.4%
     - 3.9%
