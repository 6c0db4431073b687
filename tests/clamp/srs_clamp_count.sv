// Tallies shared by the register watchers of the clamp testbench.
package srs_clamp_count;

  int watchers;
  int armed;
  int control_watchers;
  int control_armed;
  int unknown_events;

endpackage
