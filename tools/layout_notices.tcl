# The lines that the router prints in a clean timing session. The views check accepts these and no others.
set layout_notices {
  banner {^generated-by: laypnr \S+}
  read {^read (\S+) generated-by: \S}
  timing_only {^\[WARNING LPN-0068\] No LEF has been read\. The design is linked from Liberty alone}
}
