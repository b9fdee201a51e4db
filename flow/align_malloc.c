#define _GNU_SOURCE
#include <errno.h>
#include <malloc.h>
#include <stddef.h>
#include <stdint.h>
#include <string.h>

extern void *__libc_memalign(size_t alignment, size_t size);
extern void __libc_free(void *pointer);

/* Every heap block starts on a 64-byte boundary, so that vector code in the layout tools sums
   its buffers in one order whatever was allocated before them. Without it, global placement
   gave another placement when the clone's folder or the environment changed. */
#define BLOCK_ALIGN 64

void *malloc(size_t size)
{
    return __libc_memalign(BLOCK_ALIGN, size ? size : 1);
}

void free(void *pointer)
{
    __libc_free(pointer);
}

void *calloc(size_t count, size_t size)
{
    if (size && count > SIZE_MAX / size) {
        errno = ENOMEM;
        return NULL;
    }
    void *pointer = malloc(count * size);
    if (pointer)
        memset(pointer, 0, count * size);
    return pointer;
}

void *realloc(void *pointer, size_t size)
{
    if (!pointer)
        return malloc(size);
    if (!size) {
        free(pointer);
        return NULL;
    }
    size_t old_size = malloc_usable_size(pointer);
    void *moved = malloc(size);
    if (!moved)
        return NULL;
    memcpy(moved, pointer, old_size < size ? old_size : size);
    free(pointer);
    return moved;
}

void *memalign(size_t alignment, size_t size)
{
    return __libc_memalign(alignment < BLOCK_ALIGN ? BLOCK_ALIGN : alignment, size ? size : 1);
}

void *aligned_alloc(size_t alignment, size_t size)
{
    return memalign(alignment, size);
}

void *valloc(size_t size)
{
    return memalign(4096, size);
}

int posix_memalign(void **result, size_t alignment, size_t size)
{
    void *pointer = memalign(alignment, size);
    if (!pointer)
        return ENOMEM;
    *result = pointer;
    return 0;
}
