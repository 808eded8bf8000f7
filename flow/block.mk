ifndef BLOCK_MK
BLOCK_MK := 1
# the hardened block: cowbell_sch (48 users) or cowbell_sch_u64 (64 users)
BLOCK ?= cowbell_sch
ifeq ($(BLOCK),cowbell_sch)
BUILD := build
BLOCK_RTL :=
INST_PREFIX :=
else ifeq ($(BLOCK),cowbell_sch_u64)
BUILD := build/u64
BLOCK_RTL := rtl/u64/cowbell_sch_u64.sv
INST_PREFIX := u_sch.
else
$(error BLOCK must be cowbell_sch or cowbell_sch_u64, not $(BLOCK))
endif
SIGNOFF_CONFIG := signoff/$(BLOCK).toml
export BLOCK INST_PREFIX
endif
