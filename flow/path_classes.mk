# PATH CLASSES
# The worst setup path of each class at a stage: make path-classes CLASS_STAGE=4_place. Stages
# behind the clock tree are read as their own repair reads them, with the tree built.
CLASS_STAGE ?= 4_place

SLICE_PATH_CLASSES := \
	"inputs {port {pix_* cfg_* pk_credit}} {}" \
	"outputs {} {port {pk_* tile_credit slice_idle}}" \
	"mixing_trees {} {data g_group*u_mix_group*}" \
	"rate_loop {} {data u_rate_loop.*}" \
	"quantizer {} {data u_quantizer.*}" \
	"corner_turn {} {data u_corner_turn.*}" \
	"packer {} {data u_packer.*}" \
	"tile_buffer_inputs {} {macro g_buffer*}" \
	"tile_buffer_outputs {macro g_buffer*} {}"

TOP_PATH_CLASSES := \
	"west_inputs {port {act_valid act_data* act_last}} {}" \
	"act_valid_to_act_ready {port act_valid} {register u_input.act_ready*}" \
	"act_data_to_pin_data {port act_data*} {register u_input.pin_data*}" \
	"west_output {} {port act_ready}" \
	"east_inputs {port {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp*}} {}" \
	"wready_to_beat_count {port m_axi_wready} {register u_merge.beat_count*}" \
	"east_outputs {} {port {m_axi_awvalid m_axi_awaddr* m_axi_awlen* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready}}" \
	"north_outputs {} {port seq_*}" \
	"south_inputs {port {reg_req reg_write reg_addr* reg_wdata*}} {}" \
	"south_outputs {} {port {reg_ack reg_rdata*}}" \
	"merge {} {data u_merge.*}" \
	"fifo_inputs {} {macro g_drain*u_macro}" \
	"fifo_outputs {macro g_drain*u_macro} {}" \
	"index_inputs {} {macro u_index.u_index_ram.u_macro}" \
	"index_outputs {macro u_index.u_index_ram.u_macro} {}" \
	"slice_inputs {} {macro u_slice_*}" \
	"slice_outputs {macro u_slice_*} {}"

PATH_CLASSES_fmc_slice := $(SLICE_PATH_CLASSES)
PATH_CLASSES_atsugi_fmc := $(TOP_PATH_CLASSES)
CLASS_ENV := $(if $(filter 4_place 3_scan 2_grid 1_floorplan,$(CLASS_STAGE)),,$(REPAIR_ENV))

path-classes: $(PNR_DIR)/$(CLASS_STAGE).odb
	STAGE=path_classes PREVIOUS_STAGE=$(CLASS_STAGE) REPORT=$(CURDIR)/$(PNR_DIR)/$(CLASS_STAGE)_classes.rpt \
		PATH_CLASSES='$(PATH_CLASSES_$(LEVEL))' $(CLASS_ENV) \
		$(call layout,flow/path_classes.tcl,$(PNR_DIR)/$(CLASS_STAGE)_classes.log) \
		|| { tail -5 $(PNR_DIR)/$(CLASS_STAGE)_classes.log; exit 1; }
	cat $(PNR_DIR)/$(CLASS_STAGE)_classes.rpt
