/^  PIN busy$/,/^  END busy$/s/^\(    USE SIGNAL ;\)$/\1\n    ANTENNAGATEAREA 0.05 ;/
