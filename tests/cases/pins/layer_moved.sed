/^  PIN busy$/,/^  END busy$/s/LAYER M5 ;/LAYER M4 ;/
