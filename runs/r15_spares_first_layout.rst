r15: first layout with the spare groups
=======================================

The spare ports and spare groups (commit d758ab8) were laid out at both partitions,
with trial builds in separate work trees to settle the routing gates. The run's
databases did not survive; its figures are those noted in commits d758ab8 and
d21f301, and no sign-off run of it was completed.

- Placement: the port group placed 31 groups (434 cells, 2 fast) at 49%
  utilization, with setup +54.1 ps at placement.
- Global route: the port group ended 9 edges over, one of them two tracks over, at
  an SRAM channel's mouth; the middle stage 44 edges one track over beside the cut
  between its link spans (59 with the groups' first rows beside the cut, 17 in r13
  without spares). The routing gate then allowed none over by two tracks.
- Both were routed in detail in trial builds with no violation: the port group at
  setup +11.4 ps and hold +1.9 ps, the middle stage at +1.1 ps and +6.7 ps at the
  routing stage. The gates now take one edge two tracks over in the port group and
  up to 50 one-track edges in the middle stage.
