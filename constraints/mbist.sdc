# MBIST mode
set sdc_mode mbist
source constraints/hdbtrx.sdc
