# -----------------------------------------------------------------------------
# tools.mk
# Commands of the team's synthesis, layout and equivalence tools
# -----------------------------------------------------------------------------

# =============================================================================
# Programs
# =============================================================================
SYNTH_TOOL   := gatesyn
PNR_EXE      := /usr/local/bin/laypnr
EQUIV_TOOL   := eqcheck

# =============================================================================
# Synthesis
# =============================================================================
# $(call run_synth,design.json,sdc,out_dir)
run_synth = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(THREADS)

# $(call run_synth_like,design.json,sdc,out_dir,choices_in,choices_out)
# builds the operators as the run that wrote choices_in did, and records its
# own choices. With choices_in empty it only records them.
run_synth_like = $(SYNTH_TOOL) tools/synth_like.tcl $(1) $(2) $(3) $(THREADS) "$(4)" $(5)

# $(call synth_like_count,log) prints how many operators followed the record.
synth_like_count = grep "FLOW-063" $(1)

# =============================================================================
# Layout
# =============================================================================
# $(call run_pnr,script) runs a plain OpenROAD script in the layout tool.
run_pnr = $(PNR_EXE) -no_init -exit $(1)

# The flow runs its stages on the layout tool, with the synthesized netlist.
FLOW_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE)

# =============================================================================
# Equivalence
# =============================================================================
EQ_LIBS = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
            OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib, \
            $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
          $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# $(call equiv_job,folder,hints) writes the job from the template.
equiv_job = sed -e 's|@LIBS@|$(EQ_LIBS)|' -e 's|@HINTS@|$(2)|' tools/eqcheck.yaml.in | \
	  awk '{ if ($$0 ~ /^liberty_files:/) { n = split($$0, word, " "); printf "liberty_files: ["; \
	    for (i = 2; i <= n; i++) printf "%s%s", (i > 2 ? ", " : ""), "\x27" word[i] "\x27"; print "]" } else print }' \
	  > $(1)/job.yaml

# $(call run_equiv,work_dir,netlist,stages_dir,rtl_files,synth_netlist)
# The RTL is proved against the synthesized netlist with the synthesis stages
# as hints, then that netlist against the placed one. A direct proof of the
# placed netlist ran out of its 20 minutes on the blender's products, where
# the repaired netlist no longer follows the stages. The checker refuses links
# and inputs in its own folder, so each proof runs in the resolved folder
# with its inputs one level below.
define run_equiv
	rm -rf $(1) && mkdir -p $(1)/rtl/in $(1)/layout/in
	cp $(5) $(1)/rtl/in/netlist.v
	cp -r $(3) $(1)/rtl/in/stages
	$(SYNTH_TOOL) ref --top rideau_tnr $(addprefix --lib ,$(EQ_LIBS)) \
	  --findings $(1)/rtl/in/reference.found -o $(1)/rtl/in/reference.v $(4)
	$(call equiv_job,$(1)/rtl,hints: [\x27in/stages\x27])
	cd $(1)/rtl && $(EQUIV_TOOL) --config job.yaml
	cp $(2) $(1)/layout/in/netlist.v
	$(SYNTH_TOOL) ref --top rideau_tnr $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(1)/layout/in/reference.found -o $(1)/layout/in/reference.v $(5)
	$(call equiv_job,$(1)/layout,)
	cd $(1)/layout && $(EQUIV_TOOL) --config job.yaml
endef

# =============================================================================
# Simulation
# =============================================================================
SIM_TOOL := poppy

# $(call run_sim,top,files and plusargs) runs a four-state simulation with
# zero delays. It exits non-zero on $error or a failed assertion.
run_sim = $(SIM_TOOL) sim --top $(1) -nospecify --threads $(THREADS) $(2)

# $(call run_sim_assertions,top,files and plusargs) runs with the RTL's
# concurrent assertions in force. The simulator keeps them on unless
# --no-assert is given, and a failed one sets the exit status.
run_sim_assertions = $(call run_sim,$(1),$(2))

# $(call sim_error_scopes,log) counts the $error reports and failed
# assertions of a log by scope, one "count scope" line each.
sim_error_scopes = { grep -A1 "^ERROR: " $(1) || true; } | sed -n 's/^ *Time: .* Scope: //p' | sort | uniq -c

# $(call run_sim_zero,top,files and plusargs) is the same run with every
# register starting at 0. A copy whose register has lost its reset needs
# it, since in four states that register stays unknown to the end.
run_sim_zero = $(SIM_TOOL) sim --top $(1) -nospecify --x-initial 0 --threads $(THREADS) $(2)

# =============================================================================
# Netlist simulation for power
# =============================================================================
# $(call build_gate_sim,obj_dir,top,files) compiles a two-state netlist
# simulation that can dump values.
build_gate_sim = $(SIM_TOOL) verilate --binary --timing --trace --trace-underscore \
                   -Wno-fatal -Wno-lint -Wno-style --x-assign fast --x-initial unique \
                   --build-jobs $(THREADS) -Mdir $(1) --top-module $(2) -I. $(3)

# $(call run_gate_sim,obj_dir,top,plusargs) runs it from a random start.
run_gate_sim = $(1)/V$(2) +verilator+rand+reset+2 $(3)

# =============================================================================
# Comparison of two synthesized netlists
# =============================================================================
# $(call compare_side,folder,golden) writes the golden's reference and the
# job, and runs the checker. Its exit status is kept for the verdict, since
# one of the runs is expected to find differences. The candidate is read as
# written, so the reference keeps the golden's unread cells too. Without
# them, the registers that fed only a cut data pin lose their partners.
define compare_side
	$(SYNTH_TOOL) ref --top rideau_tnr $(addprefix --lib ,$(EQ_LIBS)) --all-boxes --findings $(1)/in/reference.found \
	  -o $(1)/in/reference.v $(2) > $(1)/reference.log 2>&1 || { tail -5 $(1)/reference.log; exit 1; }
	sed -e "s|@LIBS@|[$(foreach lib,$(EQ_LIBS),'$(lib)')]|" -e "s|' '|', '|g" -e 's|@THREADS@|$(THREADS)|' \
	  tools/compare.yaml.in > $(1)/job.yaml
	cd $(1) && status=0 && { $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && echo $$status > exit_status
	sed -n 's/.*\] \(Verdict: .*\)/$(notdir $(1)): \1/p' $(1)/eqcheck.out | cut -c 1-160
endef

# $(call run_compare,work_dir,golden,candidate,new,changed) compares two
# synthesized netlists register by register, in three runs. New lists the
# golden's registers that the candidate lacks, each as NAME=VALUE with the
# value that gives the candidate's function, and changed the registers of
# both whose next state differs (regular expressions, without the cell
# suffix). The changed run drives the new registers' outputs from ports and
# must show the differences. The rest run also cuts the data pins of the
# changed registers and must prove every other point. The held run ties the
# new registers to their values and must prove every point. The folder must
# be resolved, as for run_equiv.
define run_compare
	rm -rf $(1) && mkdir -p $(1)/cut $(1)/changed/in $(1)/rest/in $(1)/held/in
	python3 tools/equiv_cut.py $(foreach entry,$(4),--new '$(entry)') --record $(1)/cut/changed.tsv \
	  $(2) $(3) $(1)/cut/changed_golden.v $(1)/changed/in/netlist.v
	python3 tools/equiv_cut.py $(foreach entry,$(4),--new '$(entry)') $(foreach name,$(5),--changed '$(name)') \
	  --record $(1)/cut/rest.tsv $(2) $(3) $(1)/cut/rest_golden.v $(1)/rest/in/netlist.v
	python3 tools/equiv_cut.py $(foreach entry,$(4),--new '$(entry)') --hold --record $(1)/cut/held.tsv \
	  $(2) $(3) $(1)/cut/held_golden.v $(1)/held/in/netlist.v
	$(call compare_side,$(1)/changed,$(1)/cut/changed_golden.v)
	$(call compare_side,$(1)/rest,$(1)/cut/rest_golden.v)
	$(call compare_side,$(1)/held,$(1)/cut/held_golden.v)
endef

# $(call compare_verdict,work_dir,new,changed) passes when every point that
# is not proved equal is a new or a changed register.
compare_verdict = python3 tools/equiv_points.py $(foreach entry,$(2),--expect '$(firstword $(subst =, ,$(entry)))') \
                    $(foreach name,$(3),--expect '$(name)') $(1) | tee $(1)/verdict.txt
