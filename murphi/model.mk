# ============================================================================
# model.mk : Murphi model checks of retry, credit and link start
# ============================================================================

MURPHI_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= $(abspath build/murphi)
MURPHI_RUN   := MURPHI_BUILD=$(MURPHI_BUILD) $(MURPHI_DIR)/run_model.sh
RETRY_MODEL  := $(MURPHI_DIR)/retry_credit.m
INIT_MODEL   := $(MURPHI_DIR)/link_init.m

.PHONY: model model-check-fails

# Models as specified, with the link start fix
model:
	$(MURPHI_RUN) $(RETRY_MODEL) retry_credit pass -
	$(MURPHI_RUN) $(INIT_MODEL) link_init_lossy pass - LOSSY=1 RESETS=1 FIX=1
	$(MURPHI_RUN) $(INIT_MODEL) link_init_lossless pass - LOSSY=0 RESETS=1 FIX=1
	$(MURPHI_RUN) $(INIT_MODEL) link_init_no_reset pass - LOSSY=0 RESETS=0 FIX=1
	$(MURPHI_RUN) $(INIT_MODEL) link_init_deep pass - LINK_DEPTH=3 LOSSY=1 RESETS=1 FIX=1
	$(MURPHI_RUN) $(RETRY_MODEL) retry_credit_deep pass - LINK_DEPTH=3

# Broken variants, each of which must be caught
model-check-fails:
	$(MURPHI_RUN) $(RETRY_MODEL) retry_duplicate fail \
	  "frame delivered out of order or with wrong data" FAULT=1
	$(MURPHI_RUN) $(RETRY_MODEL) retry_no_refresh fail \
	  "deadlock" FAULT=2
	MURPHI_FLAGS="--deadlock-detection off" $(MURPHI_RUN) $(RETRY_MODEL) retry_no_refresh_live fail \
	  "VC 0 can deliver" FAULT=2
	$(MURPHI_RUN) $(RETRY_MODEL) retry_extra_credit fail \
	  "credits never exceed free receive slots" FAULT=3
	$(MURPHI_RUN) $(INIT_MODEL) link_init_stale_ack fail \
	  "traffic of two far-end runs accepted in one run" LOSSY=0 RESETS=1 FIX=0
	$(MURPHI_RUN) $(INIT_MODEL) link_init_short_holdoff fail \
	  "traffic of two far-end runs accepted in one run" LOSSY=0 RESETS=1 FIX=2
	$(MURPHI_RUN) $(INIT_MODEL) link_init_short_ack fail \
	  "ACKNOWLEDGE against RUN still has an acknowledge coming" LOSSY=0 RESETS=0 FIX=0
