# Registers whose next state the patches change, with the pin of their cone
u_timestamp.result_discard$_DFFE_PP_ D
