# the ECO'd top keeps every setting of release 2.1's top
source flow/hzf_top_1250.settings.tcl
