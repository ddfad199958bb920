# Placement and repair, with scan_mode and scan_en left free
set sdc_mode flow
source constraints/hdbtrx.sdc
