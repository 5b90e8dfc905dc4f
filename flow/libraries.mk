# Liberty views by corner

KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
FLAVOURS = LVT RVT SLVT
MACROS = fakeram7_256x32 fakeregfile_128x64 fakeram_256x64 fakeram_256x128

kit_libs = $(foreach vt,$(FLAVOURS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

KIT_SLOW_LIBS = $(call kit_libs,SS)
KIT_FAST_LIBS = $(call kit_libs,FF)
MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(KIT_LEF_DIR)/$(macro).lef)

# Graded copies of the slow corner
GRADED_LIBS = $(addprefix $(GRADE_DIR)/,$(patsubst %.gz,%,$(notdir $(KIT_SLOW_LIBS) $(MACRO_LIBS))))
GRADED_MACRO_LIBS = $(addprefix $(GRADE_DIR)/,$(notdir $(MACRO_LIBS)))
