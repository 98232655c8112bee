# HAND-OFF VIEWS

HANDOFF := $(BUILD_ROOT)/handoff
HANDOFF_WORK := $(BUILD_ROOT)/handoff_work
HANDOFF_ORDER := attn_part attn_engine attn_part-eco attn_engine-eco
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow:SS typical:TT fast:FF

.PHONY: handoff handoff-eco handoff-eco-package $(foreach name,$(HANDOFF_ORDER),handoff-package-$(name))

# CONFIGURATIONS
# $(call handoff_config,NAME,DESIGN,VIEW_FOLDER) sets where the configuration
# NAME finds its build, its views, its sign-off configuration and the run of
# that configuration. Each can be set on the command line.
define handoff_config
HANDOFF_DESIGN_$(1) := $(2)
HANDOFF_BUILD_$(1) := $(BUILD_ROOT)/$(1)
HANDOFF_VIEWS_$(1) := $$(HANDOFF_BUILD_$(1))/$(3)
HANDOFF_CONFIG_$(1) := signoff/$(1).toml
HANDOFF_RUN_$(1) := $(BUILD_ROOT)/signoff/$(1)_full
endef
$(eval $(call handoff_config,attn_part,$(PART),views))
$(eval $(call handoff_config,attn_engine,$(TOP),engine_views))
$(eval $(call handoff_config,attn_part-eco,$(PART),views))
$(eval $(call handoff_config,attn_engine-eco,$(TOP),engine_views))

# SIGN-OFF CONFIGURATION
# Prints the DEF that the configuration signs off and the constraint files of
# each mode, with those of included files.
define HANDOFF_READ_CONFIG
import sys, tomllib

def load(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        extra = load(name)
        config.setdefault("mode", []).extend(extra.get("mode", []))
        config["files"] = {**extra.get("files", {}), **config.get("files", {})}
    return config

config = load(sys.argv[1])
print("def", config.get("files", {}).get("def", "none"))
for mode in config.get("mode", []):
    for sdc in mode.get("sdc", []):
        print("mode", mode["name"], sdc)
endef

# What a sign-off run judged: the digest of the DEF it read, and its verdict.
handoff_read_run = $(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
  print(report.get("inputs", {}).get(sys.argv[2], "none"), report.get("verdict", "none"))'

# $(call handoff_entry,NAME,SOURCE,FILE,WHAT) adds a file to the list of NAME.
handoff_entry = printf '%s\t%s\t%s\n' "$(2)" "$(3)" "$(4)" >> $(HANDOFF_WORK)/$(1)/entries

# $(call handoff_note,NAME,KEY,TEXT) adds a line to the head of the manifest.
handoff_note = printf '%-11s %s\n' '$(2)' "$(3)" >> $(HANDOFF_WORK)/$(1)/notes

# PACKAGE
# $(call handoff_package,NAME,DESIGN) copies the views of NAME into
# build/handoff/NAME with its manifest. The folder is assembled beside its
# place and moved there only when every step has passed.
define handoff_package
handoff-package-$(1): private export HANDOFF_READ_CONFIG_SCRIPT = $$(HANDOFF_READ_CONFIG)
handoff-package-$(1):
	@rm -rf $(HANDOFF)/$(1) $(HANDOFF)/$(1).new $(HANDOFF_WORK)/$(1) $(HANDOFF)/MANIFEST.txt
	@mkdir -p $(HANDOFF)/$(1).new $(HANDOFF_WORK)/$(1)
	@$$(call handoff_note,$(1),packaged,$$$$(date -u '+%Y-%m-%d %H:%M UTC'))
	@$$(call handoff_note,$(1),build,$$(patsubst $(BUILD_ROOT)/%,build/%,$$(HANDOFF_BUILD_$(1))))

# LAYOUT, NETLIST AND VIEWS
	@$$(call handoff_entry,$(1),$$(HANDOFF_BUILD_$(1))/final/$(2).gds,$(2).gds,layout (GDSII))
	@$$(call handoff_entry,$(1),$$(HANDOFF_BUILD_$(1))/final/$(2).odb,$(2).odb,final database (OpenDB))
	@$$(call handoff_entry,$(1),$$(HANDOFF_BUILD_$(1))/final/$(2).def,$(2).def,final database (DEF))
	@$$(call handoff_entry,$(1),$$(HANDOFF_BUILD_$(1))/final/$(2).v,$(2).v,final netlist of the layout (Verilog))
	@$$(call handoff_entry,$(1),$$(HANDOFF_VIEWS_$(1))/$(2).lef,$(2).lef,abstract (LEF))
	@for corner in $(HANDOFF_CORNERS); do \
	  role=$$$${corner%%:*}; what="timing model (Liberty) at the $$$$role corner ($$$${corner##*:})"; \
	  $$(call handoff_entry,$(1),$$(HANDOFF_VIEWS_$(1))/$(2)_$$$$role.lib,$(2)_$$$$role.lib,$$$$what); \
	done

# CONSTRAINTS BY MODE
	@test -f $$(HANDOFF_CONFIG_$(1)) || { echo "handoff $(1): FAIL, no sign-off configuration $$(HANDOFF_CONFIG_$(1))"; exit 1; }
	@$(PYTHON) -c "$$$$HANDOFF_READ_CONFIG_SCRIPT" $$(HANDOFF_CONFIG_$(1)) > $(HANDOFF_WORK)/$(1)/config
	@for mode in $(HANDOFF_MODES); do \
	  grep -q "^mode $$$$mode " $(HANDOFF_WORK)/$(1)/config || \
	    { echo "handoff $(1): FAIL, $$(HANDOFF_CONFIG_$(1)) gives no constraints for mode $$$$mode"; exit 1; }; \
	done
	@grep '^mode ' $(HANDOFF_WORK)/$(1)/config | while read kind mode sdc; do \
	  git ls-files --error-unmatch $$$$sdc > /dev/null 2>&1 || \
	    { echo "handoff $(1): FAIL, $$$$sdc of mode $$$$mode is not committed"; exit 1; }; \
	  if [ $$$$(grep -c "^mode $$$$mode " $(HANDOFF_WORK)/$(1)/config) -eq 1 ]; then \
	    file=$(2)_$$$$mode.sdc; \
	  else \
	    file=$(2)_$$$${mode}_$$$$(basename $$$$sdc); \
	  fi; \
	  $$(call handoff_entry,$(1),$(CURDIR)/$$$$sdc,$$$$file,constraints of mode $$$$mode (copy of $$$$sdc)); \
	done

# PARASITICS
# Sign-off extracts each corner afresh, and its files are taken where its run
# judged this very DEF. Otherwise the flow's own extraction stands at every
# corner, because the kit has one set of extraction rules.
	@def=$$(HANDOFF_BUILD_$(1))/final/$(2).def; run=$$(HANDOFF_RUN_$(1)); \
	run_name=$$(patsubst $(BUILD_ROOT)/%,build/%,$$(HANDOFF_RUN_$(1))); \
	test -s $$$$def || { echo "handoff $(1): FAIL, no $$$$def"; exit 1; }; \
	judged=none; verdict=none; \
	if [ -f $$$$run/report.json ]; then \
	  key=$$$$(awk '$$$$1 == "def" { print $$$$2 }' $(HANDOFF_WORK)/$(1)/config); \
	  read judged verdict < <($$(handoff_read_run) $$$$run/report.json $$$$key) || exit 1; \
	fi; \
	digest=$$$$(sha256sum < $$$$def | cut -c1-64); \
	complete=1; \
	for corner in $(HANDOFF_CORNERS); do test -s $$$$run/parasitics/$$$${corner##*:}.spef || complete=0; done; \
	if [ ! -f $$$$run/report.json ]; then \
	  $$(call handoff_note,$(1),sign-off,none$$(comma) because there is no finished run in $$$$run_name); \
	elif [ "$$$$judged" = "$$$$digest" ]; then \
	  $$(call handoff_note,$(1),sign-off,verdict $$$$verdict in $$$$run_name on this DEF); \
	else \
	  why="the run in $$$$run_name (verdict $$$$verdict) judged another one ($$$${judged:0:12})"; \
	  $$(call handoff_note,$(1),sign-off,none of this DEF$$(comma) because $$$$why); \
	fi; \
	if [ "$$$$judged" = "$$$$digest" ] && [ $$$$complete -eq 1 ]; then \
	  $$(call handoff_note,$(1),parasitics,extracted at each corner by that sign-off run); \
	  for corner in $(HANDOFF_CORNERS); do \
	    role=$$$${corner%%:*}; kit=$$$${corner##*:}; what="parasitics at the $$$$role corner ($$$$kit) from sign-off"; \
	    $$(call handoff_entry,$(1),$$$$run/parasitics/$$$$kit.spef,$(2)_$$$$role.spef,$$$$what); \
	  done; \
	else \
	  why="no sign-off run of this DEF"; \
	  [ "$$$$judged" = "$$$$digest" ] && why="the sign-off run lacks the SPEF of a corner"; \
	  $$(call handoff_note,$(1),parasitics,the flow's own extraction at every corner ($$$$why)); \
	  for corner in $(HANDOFF_CORNERS); do \
	    role=$$$${corner%%:*}; what="parasitics at the $$$$role corner from the flow (one rule set)"; \
	    $$(call handoff_entry,$(1),$$(HANDOFF_BUILD_$(1))/final/$(2).spef,$(2)_$$$$role.spef,$$$$what); \
	  done; \
	fi

# COPY
	@missing=0; \
	while IFS=$$$$'\t' read source file what; do \
	  test -s "$$$$source" || { echo "handoff $(1): missing $$$$source"; missing=$$$$((missing + 1)); }; \
	done < $(HANDOFF_WORK)/$(1)/entries; \
	test $$$$missing -eq 0 || { echo "handoff $(1): FAIL, $$$$missing of its files are missing or empty"; exit 1; }
	@cut -f1 $(HANDOFF_WORK)/$(1)/entries | xargs stat -L -c '%n %s %Y' > $(HANDOFF_WORK)/$(1)/dates
	@while IFS=$$$$'\t' read source file what; do \
	  cp "$$$$source" $(HANDOFF)/$(1).new/$$$$file || exit 1; \
	  size=$$$$(stat -c %s $(HANDOFF)/$(1).new/$$$$file); \
	  digest=$$$$(sha256sum < $(HANDOFF)/$(1).new/$$$$file | cut -c1-64); \
	  printf '%s\t%s\t%s\t%s\t%s\n' $$$$file $$$$size $$$$digest "$$$$source" "$$$$what" >> $(HANDOFF_WORK)/$(1)/files; \
	done < $(HANDOFF_WORK)/$(1)/entries
	@cut -f1 $(HANDOFF_WORK)/$(1)/entries | xargs stat -L -c '%n %s %Y' | cmp -s - $(HANDOFF_WORK)/$(1)/dates || \
	  { echo "handoff $(1): FAIL, a source changed while it was copied (a rebuild in progress?)"; exit 1; }

# FILES THAT BELONG TOGETHER
# The input stamp of a handed-off file lists the digests of the build files
# that it was made from, and each of them must still be current.
	@declare -A digests; ties=0; broken=""; \
	while IFS=$$$$'\t' read file size digest source what; do digests[$$$$source]=$$$$digest; done < $(HANDOFF_WORK)/$(1)/files; \
	while IFS=$$$$'\t' read file size digest source what; do \
	  test -f "$$$$source.inputs" || continue; \
	  while read stamped path; do \
	    case $$$$path in build/*) ;; *) continue ;; esac; \
	    full=$(BUILD_ROOT)/$$$${path:6}; \
	    test -n "$$$${digests[$$$$full]}" || digests[$$$$full]=$$$$(sha256sum < $$$$full | cut -c1-64); \
	    ties=$$$$((ties + 1)); \
	    test "$$$${digests[$$$$full]}" = "$$$$stamped" || broken="$$$$broken $$$$file<-$$$$path"; \
	  done < "$$$$source.inputs"; \
	done < $(HANDOFF_WORK)/$(1)/files; \
	test -z "$$$$broken" || { echo "handoff $(1): FAIL, files not made from the build files now beside them:$$$$broken"; exit 1; }; \
	if [ $$$$ties -eq 0 ]; then \
	  $$(call handoff_note,$(1),stamps,no input stamp ties the handed-off files to each other$$(comma) so that is unchecked); \
	else \
	  $$(call handoff_note,$(1),stamps,every build file that the input stamps of the handed-off files name is current ($$$$ties)); \
	fi

# COMMIT
# The build was made from the committed sources where every source named in
# its input stamps matches that commit.
	@commit=$$$$(git rev-parse --short HEAD); differ=""; count=0; \
	stamps=$$$$(find $$(HANDOFF_BUILD_$(1)) -name '*.inputs' | sort); \
	if [ -n "$$$$stamps" ]; then \
	  while read stamped path; do \
	    count=$$$$((count + 1)); \
	    test "$$$$(git show HEAD:$$$$path 2> /dev/null | sha256sum | cut -c1-64)" = "$$$$stamped" || differ="$$$$differ $$$$path"; \
	  done < <(cat $$$$stamps | grep -v '  build/' | sort -u); \
	fi; \
	if [ $$$$count -eq 0 ]; then \
	  $$(call handoff_note,$(1),commit,unknown$$(comma) because the build has no input stamps (HEAD is $$$$commit)); \
	  echo "$$$$commit?" > $(HANDOFF_WORK)/$(1)/commit; \
	elif [ -z "$$$$differ" ]; then \
	  $$(call handoff_note,$(1),commit,$$$$commit$$(comma) which holds every source named in the build's input stamps ($$$$count)); \
	  echo "$$$$commit" > $(HANDOFF_WORK)/$(1)/commit; \
	else \
	  $$(call handoff_note,$(1),commit,$$$$commit with other contents of$$$$differ); \
	  echo "$$$$commit*" > $(HANDOFF_WORK)/$(1)/commit; \
	fi
	@for sdc in $(HANDOFF)/$(1).new/*.sdc; do \
	  grep -h '^ *source ' $$$$sdc | while read command path; do \
	    $$(call handoff_note,$(1),note,$$$$(basename $$$$sdc) sources $$$$path$$(comma) which is not in this folder); \
	  done; \
	done

# MANIFEST
	@commit=$$$$(cat $(HANDOFF_WORK)/$(1)/commit); \
	{ \
	  echo "$(1)"; echo "$(1)" | sed 's/./=/g'; echo; \
	  cat $(HANDOFF_WORK)/$(1)/notes; echo; \
	  printf '%-26s %10s  %-64s  %-46s %-9s %s\n' file bytes sha256 "made by" commit what; \
	  while IFS=$$$$'\t' read file size digest source what; do \
	    origin=$$$$(dirname $$$$source); made=$$$$commit; \
	    case $$$$source in \
	      $(BUILD_ROOT)/*) ;; \
	      $(CURDIR)/*) made=$$$$(git rev-parse --short HEAD); git diff --quiet HEAD -- $$$$source || made=$$$$made*; ;; \
	    esac; \
	    case $$$$origin in $(CURDIR)/*) origin=$$$$(realpath -s --relative-to=$(CURDIR) $$$$origin) ;; esac; \
	    printf '%-26s %10s  %-64s  %-46s %-9s %s\n' $$$$file $$$$size $$$$digest $$$$origin $$$$made "$$$$what"; \
	  done < $(HANDOFF_WORK)/$(1)/files; \
	} > $(HANDOFF)/$(1).new/MANIFEST.txt
	@mv $(HANDOFF)/$(1).new $(HANDOFF)/$(1)
	@echo "handoff $(1): $$$$(wc -l < $(HANDOFF_WORK)/$(1)/files) files in $(HANDOFF)/$(1)"
endef

comma := ,
$(foreach name,$(HANDOFF_ORDER),$(eval $(call handoff_package,$(name),$(HANDOFF_DESIGN_$(name)))))

# The manifest of the whole hand-off joins those of every folder in it.
define handoff_manifest
	@{ \
	  echo "Snohomish-ATTN hand-off"; echo "======================="; echo; \
	  echo "Each folder holds the views of one configuration, as its own MANIFEST.txt lists them."; \
	  echo "A commit marked * does not hold every source of the build, as the commit line of its folder says."; \
	  echo "One marked ? could not be told, because the build has no input stamps."; \
	  for name in $(HANDOFF_ORDER); do \
	    if [ -f $(HANDOFF)/$$name/MANIFEST.txt ]; then echo; cat $(HANDOFF)/$$name/MANIFEST.txt; fi; \
	  done; \
	} > $(HANDOFF)/MANIFEST.txt
	@echo "handoff: manifest in $(HANDOFF)/MANIFEST.txt"
endef

# FIRST RELEASE
# Builds whatever of both levels is missing or out of date first.
handoff-package-attn_part: $(PART_FINAL) $(PART_GDS) $(PART_VIEW_LIBS) $(PART_VIEWS)/$(PART).lef
handoff-package-attn_engine: $(TOP_FINAL) $(TOP_GDS) $(TOP_ENGINE_VIEW_LIBS) $(TOP_ENGINE_VIEWS)/$(TOP).lef

handoff: handoff-package-attn_part handoff-package-attn_engine
	$(handoff_manifest)

# ECO'D LEVELS
# Their databases come from the ECO flows, which this target does not run, so
# it stops while one of them is missing. It writes only the ECO'd top's views.
HANDOFF_TOP_ECO := attn_engine-eco
HANDOFF_TOP_ECO_BUILD := $(HANDOFF_BUILD_attn_engine-eco)
HANDOFF_TOP_ECO_ENV := FLOW_DIR=$(abspath flow)
HANDOFF_TOP_ECO_FINAL := $(HANDOFF_TOP_ECO_BUILD)/final/$(TOP)
HANDOFF_TOP_ECO_VIEWS := $(HANDOFF_VIEWS_attn_engine-eco)
$(foreach role,$(VIEW_ROLES),$(eval $(call engine_view,HANDOFF_TOP_ECO,$(HANDOFF_VIEWS_attn_part-eco),$(role))))
HANDOFF_TOP_ECO_LIBS := $(foreach role,$(VIEW_ROLES),$(HANDOFF_TOP_ECO_VIEWS)/$(TOP)_$(role).lib)

$(HANDOFF_TOP_ECO_VIEWS)/$(TOP).lef: $(HANDOFF_TOP_ECO_VIEWS)/$(TOP)_slow.lib
	@test -s $@

handoff-package-attn_engine-eco: $(HANDOFF_TOP_ECO_LIBS) $(HANDOFF_TOP_ECO_VIEWS)/$(TOP).lef

HANDOFF_ECO_INPUTS := $(HANDOFF_CONFIG_attn_part-eco) $(HANDOFF_CONFIG_attn_engine-eco) \
  $(foreach suffix,odb def v spef gds,$(HANDOFF_BUILD_attn_part-eco)/final/$(PART).$(suffix)) \
  $(foreach role,$(VIEW_ROLES),$(HANDOFF_VIEWS_attn_part-eco)/$(PART)_$(role).lib) \
  $(HANDOFF_VIEWS_attn_part-eco)/$(PART).lef \
  $(foreach suffix,odb def v spef gds,$(HANDOFF_TOP_ECO_FINAL).$(suffix))

handoff-eco:
	@missing=0; \
	for file in $(patsubst $(BUILD_ROOT)/%,build/%,$(HANDOFF_ECO_INPUTS)); do \
	  test -s $$file || { echo "handoff-eco: missing $$file"; missing=$$((missing + 1)); }; \
	done; \
	test $$missing -eq 0 || \
	  { echo "handoff-eco: FAIL, $$missing files of the ECO'd builds are missing; the ECO flows build them"; exit 1; }
	@$(MAKE) --no-print-directory handoff-eco-package

handoff-eco-package: handoff-package-attn_part-eco handoff-package-attn_engine-eco
	$(handoff_manifest)
