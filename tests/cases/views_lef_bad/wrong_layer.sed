/^  PIN ig0_valid$/,/^  END ig0_valid$/ s/LAYER M5 ;/LAYER M7 ;/
