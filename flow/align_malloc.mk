# ALIGNED ALLOCATOR
# OpenROAD runs with flow/align_malloc.c preloaded (runs/repeat_1.rst). It is built again when
# its source changes, and every layout stage then reruns.
MALLOC_SHIM := build/lib/libalign_malloc.so

build/lib/align_malloc.key: FORCE
	@mkdir -p $(@D)
	@sha256sum < flow/align_malloc.c | cut -c1-16 | cmp -s - $@ || sha256sum < flow/align_malloc.c | cut -c1-16 > $@

$(MALLOC_SHIM): build/lib/align_malloc.key
	gcc -O2 -fno-builtin -shared -fPIC -o $@.tmp flow/align_malloc.c
	mv $@.tmp $@
