Quarter placement with the frame start registered
=================================================

The placement of the quarter on the RTL of late evening (flow run 4 in the
flow bring-up record) missed setup by 618.5 ps with a TNS of -1,576 ns. Its
diagnosis found that about 2,900 of the violating endpoints started at the
``ctl_go`` input, which fanned out through an input buffer and a tree of 60
loads into the line macros' write data, the pull registers and the lane
inputs in the same cycle (worst path 1,538 ps against 920).

The top now sends ``ctl_go`` one cycle ahead from the sweep controller's
launch term, and the quarter registers it at its edge, so the frame still
starts in the same cycle (commit c2cd79b). This run is the quarter flow of
``make test`` on commit e20174d, with the seven-beat write queue and the
halo changes of the same evening::

   [LBM] stitched 15979 cells into 12 chains of at most 1332, 0 lockup latches
   Design area 18019 um^2 53% utilization.
   detailed place report_wns
   wns max -285.44
   detailed place report_tns
   tns max -93477.73

==================  ==============  ==============
Figure              Run 4           This run
==================  ==============  ==============
WNS (ps)            -618.5          -285.4
TNS (ns)            -1,576          -93.5
Cells at synthesis  89,280          91,838
Flops               15,464          15,979
==================  ==============  ==============

Timing is still far from the target of about -50 ps after placement. The
remaining paths were not analysed in this run. The floorplan check passed
80 items, with the twelve chain lengths open and listed, and the early
sign-off run passed placement, exceptions, constrained and sdc in all three
modes.
