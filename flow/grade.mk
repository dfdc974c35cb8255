# Speed grades

# GRADE selects the core clock of a build. Each grade builds into a folder
# of its own, and its core period and the bank's bus and reset budget reach
# synthesis, layout, views, design descriptions and sign-off through the
# environment, which both levels' constraints read in every mode.
GRADE ?= 1100

# The top's tree stage moves buffers out of the HUB_BUFFER_FREE_ROWS spine
# rows next to each bank edge. The placement's slew buffers in those station
# rows left the global route 4 M2 edges a track short at 1.2 GHz, and 8 at
# 1.1 GHz once the bank's write crossing changed.

# Each grade's hold buffer budget of a level stays below 5% of its placed
# cells, with room above the first layout's count for later repairs.
ifeq ($(GRADE),1100)
CORE_PERIOD_PS := 909
BANK_BUS_PS    := 700
GRADE_BUILD    := build
GRADE_SUFFIX   :=
HOLD_BUFFER_BUDGET_BANK := 450
HOLD_BUFFER_BUDGET_HUB  := 2400
HUB_BUFFER_FREE_ROWS    := 5
else ifeq ($(GRADE),1200)
CORE_PERIOD_PS := 833
BANK_BUS_PS    := 620
GRADE_BUILD    := build/grade-1200
GRADE_SUFFIX   := -1200
HOLD_BUFFER_BUDGET_BANK := 450
HOLD_BUFFER_BUDGET_HUB  := 1900
HUB_BUFFER_FREE_ROWS    := 5
else
$(error GRADE is $(GRADE); the grades are 1100 and 1200)
endif

CORE_PERIOD_NS := $(shell awk 'BEGIN {printf "%.3f", $(CORE_PERIOD_PS) / 1000}')
export CORE_PERIOD_PS BANK_BUS_PS HOLD_BUFFER_BUDGET_BANK HOLD_BUFFER_BUDGET_HUB HUB_BUFFER_FREE_ROWS

# Settings that every stage stamp holds, so that a stage built for one grade
# is never taken for another
GRADE_SETTINGS = GRADE=$(GRADE) CORE_PERIOD_PS=$(CORE_PERIOD_PS) BANK_BUS_PS=$(BANK_BUS_PS)

# Name the free rows in the stamp of the top's tree stage alone
# The stages that it depends on keep their stamps, since the setting is
# private to this target.
ifneq ($(HUB_BUFFER_FREE_ROWS),0)
cts-hub: private GRADE_SETTINGS += HUB_BUFFER_FREE_ROWS=$(HUB_BUFFER_FREE_ROWS)
endif
