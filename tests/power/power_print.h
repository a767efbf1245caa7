extern "C" int power_print(const char* format, ...);
