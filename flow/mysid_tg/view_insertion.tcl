# A partition's mean insertion as sign-off measures it

# The partitions' views give each flop's clock arrival on the flow's own
# extraction, with one set of wire figures at every corner. Sign-off
# extracts the slow corner with maximum RC and the fast one with minimum
# RC, and there the builder's mean insertion comes later, against the
# engines', than its view says: in the release run of 1.4 the builder's
# tree read 21.3 ps more at SS and 9.8 ps more at FF than its view, and the
# engine's 16.7 and 7.3 ps more. TOP_INSERTION_OFFSET adds the builder's
# excess over the engine's, 4.6 and 2.5 ps, to the builder's view, so that
# the top balances its partitions as sign-off times them. Only the
# difference is added, so the partitions keep their place against the
# top's own registers.
proc view_insertion { partition corner { key flop_mean } } {
  set file [open $::env(VIEW_DIR)/${partition}_$corner.clock]
  set figures [read $file]
  close $file
  set offset 0.0
  foreach { name slow fast } $::env(TOP_INSERTION_OFFSET) {
    if { $name eq $partition } { set offset [expr { $corner eq "slow" ? $slow : $fast }] }
  }
  return [expr { [dict get $figures $key] + $offset }]
}
