// APB accesses across the resets
