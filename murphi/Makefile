# ============================================================================
# Makefile : Murphi model checks, standalone
# ============================================================================

.DEFAULT_GOAL := model

include model.mk
