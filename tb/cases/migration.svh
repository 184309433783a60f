// Migration walk, pause and range steps
