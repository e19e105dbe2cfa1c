# Layout settings of the 1.2 GHz grade, read after flow/settings.tcl
