# An M5 obstruction that reaches into the notch.
/^  OBS$/,/^  END$/{
  /^    LAYER M5 ;$/a\      RECT 220 100 300 160 ;
}
