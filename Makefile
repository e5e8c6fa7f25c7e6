# anhinga_sdi

include flow/flow.mk
include tools/tools.mk
