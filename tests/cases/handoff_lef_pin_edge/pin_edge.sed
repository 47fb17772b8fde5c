# pf_valid moved from the notch's north-facing edge to the west edge.
/^  PIN pf_valid$/,/^  END pf_valid$/{
  s/^        RECT .*/        RECT 0 60 0.024 60.084 ;/
}
