# ============================================================================
# Makefile : bank ownership protocol model checks
# ============================================================================

BUILD   ?= $(abspath $(CURDIR)/../../build/murphi)
THREADS ?= 4
LIMIT   ?= 300

CHECK   := BUILD=$(BUILD) THREADS=$(THREADS) LIMIT=$(LIMIT) sh ./check.sh

MSG     := bank_messages.m
PIPE    := bank_pipeline.m

.PHONY: all check faults sweep

all: check

# ----------------------------------------------------------------------------
# Both models at their own sizes, and the 12-bank margin scaled down
# ----------------------------------------------------------------------------

check:
	$(CHECK) messages $(MSG) pass
	$(CHECK) pipeline $(PIPE) pass
	$(CHECK) pipeline_margin3 $(PIPE) pass BANKS=6 STEP_MAX=3 NMAX=6 B0_MAX=1 EXTRA_MAX=0 ROWS_MIN=2 ROWS_MAX=2

# ----------------------------------------------------------------------------
# Each rule of the specification taken out again must fail
# ----------------------------------------------------------------------------

faults:
	$(CHECK) messages_go_tag_release $(MSG) fail ROW_TAG_RELEASE=false
	$(CHECK) messages_open_strip $(MSG) fail CLOSE_RELEASED=false
	$(CHECK) messages_first_row_deep $(MSG) fail FIRST_ROW_FIT=false B0_MAX=3
	$(CHECK) messages_no_strip_gap $(MSG) fail WAIT_STRIP_FREE=false
	$(CHECK) pipeline_release_at_go $(PIPE) fail RELEASE_AT_SLOT=false
	$(CHECK) pipeline_open_strip $(PIPE) fail CLOSE_RELEASED=false
	$(CHECK) pipeline_close_late $(PIPE) fail CLOSE_SAME_EDGE=false
	$(CHECK) pipeline_first_row_deep $(PIPE) fail FIRST_ROW_FIT=false B0_MAX=3

# ----------------------------------------------------------------------------
# Bank count against row set and row step
# ----------------------------------------------------------------------------

sweep:
	$(CHECK) messages_b3_step0 $(MSG) pass BANKS=3 STEP_MAX=0
	$(CHECK) messages_b3_step1 $(MSG) fail BANKS=3 STEP_MAX=1
	$(CHECK) messages_b4_step2 $(MSG) fail BANKS=4 STEP_MAX=2
	$(CHECK) pipeline_b3_step1 $(PIPE) fail BANKS=3 ROWS_MAX=2
	$(CHECK) pipeline_b4_step2 $(PIPE) fail STEP_MAX=2 ROWS_MAX=2
	$(CHECK) pipeline_b5_step3 $(PIPE) fail BANKS=5 STEP_MAX=3 NMAX=6 B0_MAX=1 EXTRA_MAX=0 ROWS_MIN=2 ROWS_MAX=2
