# supplies of the buffers that the step added
global_connect
