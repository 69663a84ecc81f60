// Results that the egress pace monitors share

package egress_pace_pkg;
  int port_worst [8] = '{default: 0};
  longint late_units = 0;
  int late_shown = 0;
  int model_faults = 0;
endpackage
