/^  PIN busy$/,/^  END busy$/d
