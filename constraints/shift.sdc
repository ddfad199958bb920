# Scan shift mode
set sdc_mode shift
source constraints/hdbtrx.sdc
