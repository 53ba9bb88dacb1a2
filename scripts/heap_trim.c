/* Hands a process's free heap pages back to the system at a fixed period.
 *
 * Loaded with LD_PRELOAD into the detailed router by scripts/route_probe.py
 * (--trim-every), to follow the router's live memory: glibc keeps pages that the
 * router's workers have freed inside its arenas, so that the resident size
 * alone does not show how much the router holds in live objects;
 * malloc_trim returns those pages. HEAP_TRIM_SECONDS sets the period (default
 * 20 s). Only a process named openroad* starts the thread. */
#define _GNU_SOURCE
#include <errno.h> /* program_invocation_short_name */
#include <malloc.h>
#include <pthread.h>
#include <stdlib.h>
#include <string.h>
#include <unistd.h>

static unsigned period_seconds = 20;

static void *trim_loop(void *unused)
{
    (void)unused;
    for (;;) {
        sleep(period_seconds);
        malloc_trim(0);
    }
    return NULL;
}

__attribute__((constructor)) static void start_trim_thread(void)
{
    if (strncmp(program_invocation_short_name, "openroad", 8) != 0)
        return;
    const char *setting = getenv("HEAP_TRIM_SECONDS");
    if (setting != NULL && atoi(setting) > 0)
        period_seconds = (unsigned)atoi(setting);
    pthread_t thread;
    pthread_attr_t attributes;
    pthread_attr_init(&attributes);
    pthread_attr_setdetachstate(&attributes, PTHREAD_CREATE_DETACHED);
    pthread_create(&thread, &attributes, trim_loop, NULL);
    pthread_attr_destroy(&attributes);
}
