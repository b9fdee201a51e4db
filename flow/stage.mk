# STAGE FOLDER
# OpenROAD's results hung on the length of the clone's path, which reaches the heap through the
# scripts' normalized paths (runs/repeat_1.rst). The layout stages therefore run in a folder
# under /tmp whose path has one length for every clone. It holds copies of the scripts and
# constraints, copied by rsync so that a stage never reads a half-written file, and a link to
# build/.
STAGE_DIR := /tmp/ncr-stage-$(shell printf '%s' '$(CURDIR)' | sha256sum | cut -c1-16)
enter_stage_dir = mkdir -p $(STAGE_DIR) && rsync -a $(CURDIR)/flow $(CURDIR)/constraints $(STAGE_DIR)/ && \
    { [ "$$(readlink $(STAGE_DIR)/build)" = "$(CURDIR)/build" ] || ln -sfn $(CURDIR)/build $(STAGE_DIR)/build; } && \
    cd $(STAGE_DIR) &&

# ALIGNED ALLOCATOR
# OpenROAD runs with flow/align_malloc.c preloaded. It is built again when its source changes,
# and every layout stage then reruns.
MALLOC_SHIM := build/lib/libalign_malloc.so

build/lib/align_malloc.key: FORCE
	@mkdir -p $(@D)
	@sha256sum < flow/align_malloc.c | cut -c1-16 | cmp -s - $@ || sha256sum < flow/align_malloc.c | cut -c1-16 > $@

$(MALLOC_SHIM): build/lib/align_malloc.key
	gcc -O2 -fno-builtin -shared -fPIC -o $@.tmp flow/align_malloc.c
	mv $@.tmp $@
