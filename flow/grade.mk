# Speed grades

# GRADE selects the core clock of a build. Each grade builds into a folder
# of its own, and its core period and the bank's bus and reset budget reach
# synthesis, layout, views, design descriptions and sign-off through the
# environment, which both levels' constraints read in every mode.
GRADE ?= 1100

# Each grade's hold buffer budget of a level stays below 5% of its placed
# cells, with room above the first layout's count for later repairs.
ifeq ($(GRADE),1100)
CORE_PERIOD_PS := 909
BANK_BUS_PS    := 700
GRADE_BUILD    := build
GRADE_SUFFIX   :=
HOLD_BUFFER_BUDGET_BANK := 450
HOLD_BUFFER_BUDGET_HUB  := 2400
else ifeq ($(GRADE),1200)
CORE_PERIOD_PS := 833
BANK_BUS_PS    := 620
GRADE_BUILD    := build/grade-1200
GRADE_SUFFIX   := -1200
HOLD_BUFFER_BUDGET_BANK := 450
HOLD_BUFFER_BUDGET_HUB  := 1900
else
$(error GRADE is $(GRADE); the grades are 1100 and 1200)
endif

CORE_PERIOD_NS := $(shell awk 'BEGIN {printf "%.3f", $(CORE_PERIOD_PS) / 1000}')
export CORE_PERIOD_PS BANK_BUS_PS HOLD_BUFFER_BUDGET_BANK HOLD_BUFFER_BUDGET_HUB

# Settings that every stage stamp holds, so that a stage built for one grade
# is never taken for another
GRADE_SETTINGS = GRADE=$(GRADE) CORE_PERIOD_PS=$(CORE_PERIOD_PS) BANK_BUS_PS=$(BANK_BUS_PS)
