# trials on the loaded design: a change is kept, or taken back with its wiring
proc ::trial_open {} {
  begin_trial
}

proc ::trial_keep {} {
  end_trial -keep
}

proc ::trial_undo {} {
  end_trial -undo
}
