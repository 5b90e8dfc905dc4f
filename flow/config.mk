# siov_engine on ASAP7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT_DIR)/flow
GRADE_DIR ?= $(PROJECT_DIR)/build/flow/grade
include $(FLOW_DIR)/libraries.mk

export DESIGN_NAME = siov_engine
export DESIGN_NICKNAME = siov_engine
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/siov_engine.sdc

# Libraries and corners
export ASAP7_USE_VT = $(FLAVOURS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(GRADED_LIBS)
export FAST_LIB_FILES = $(KIT_FAST_LIBS) $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(GRADED_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
