# ------------------------------------------------------------------
# flow.mk  Command lines of the synthesis and equivalence tools
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------

# Port list of the top, as direction:name:width
TOP_PORTS := i:clk_core i:clk_apb i:rst_core_n i:rst_apb_n \
             i:pix_valid o:pix_ready i:pix_ref:12 i:pix_alt:12 i:pix_first i:pix_last \
             o:hdr_valid i:hdr_ready o:hdr_data:16 o:hdr_first o:hdr_last \
             o:sts_valid i:sts_ready o:sts_data:32 \
             i:apb_paddr:12 i:apb_psel i:apb_penable i:apb_pwrite i:apb_pwdata:32 \
             o:apb_prdata:32 o:apb_pready o:apb_pslverr \
             i:scan_en i:scan_mode i:scan_in:9 o:scan_out:9

LINT = gatesyn lint --top $(DESIGN) --rules chip --portable \
       --no-latches --no-three-state --rising-only \
       --ports '$(strip $(TOP_PORTS))' \
       --ours $(LINT_DIR)/kit_cells.v --empty-blackboxes \
       -G FFT_WIDTH=$(FFT_WIDTH) $(addprefix -I ,$(RTL_INC)) $(RTL_FILES)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

SYNTHESIZE = TMPDIR=/tmp gatesyn tools/synth.tcl \
             top $(DESIGN) fft_width $(FFT_WIDTH) \
             rtl '$(RTL_FILES)' inc '$(RTL_INC)' \
             libs '$(SLOW_LIB) $(SRAM_LIB)' \
             lefs '$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)' \
             sdc $(FUNC_SDC) sdc_dir $(SIGNOFF_HOME) clk_core_period $(SYNTH_PERIOD) \
             resets '$(RESET_PORTS)' dont_use '$(DONT_USE)' \
             threads $(THREADS) out $(SYNTH_DIR)

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

EQ_REFERENCE = gatesyn ref --top $(DESIGN) --threads $(THREADS) \
               --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
               -G FFT_WIDTH=$(FFT_WIDTH) $(addprefix -I ,$(RTL_INC)) \
               $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
               --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES)

EQ_JOB_TEMPLATE := tools/eqcheck/$(DESIGN).yaml

EQ_JOB = sed -e "s|@TOP@|$(DESIGN)|" \
             -e "s|@LIBS@|'$$(realpath $(SLOW_LIB))', '$$(realpath $(SRAM_LIB))'|" \
             -e "s|@THREADS@|$(THREADS)|" \
             $(EQ_JOB_TEMPLATE)

# eqcheck refuses a path through a link, and build/ is one.
EQUIVALENCE_CHECK = cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml
