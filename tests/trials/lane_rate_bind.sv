// the lane monitor as an instance in the bench, for simulator commands that
// name one top
bind grep_engine_tb lane_rate_monitor u_lane_rate_monitor ();
