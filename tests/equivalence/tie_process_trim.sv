    // Nothing assumed: any clock, any reset, any register traffic
